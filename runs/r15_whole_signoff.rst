=========================================================
Run r15: whole sign-off of the power closure layouts
=========================================================

The layouts of run r14, rebuilt from commit ``8a23d55`` with the ECO stage at
both levels, were signed off whole: the partition and then the top, with
``--record``, each in a copy of the commit with its build. The project's
own checks ran on the same layouts (``make checks``). The bench then gained
two cases for the partition's control mutants, and the sign-off was run a
second time on the same layouts with that bench (commit ``4bb6c98``).

1. First run
============

The first run failed in the partition only on its control mutants, and at
the top only on the partition's verdict::

  FAIL  mutants      1 of 2 items passed, 1558 s
          fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
  SIGNOFF FAIL fvt_part (not signed off): 27 passed; failed: mutants
  FAIL  levels       0 of 1 items passed, 0 s
          fail fvt_part: build/signoff/fvt_part/report.json says FAIL
  SIGNOFF FAIL fvt_top (not signed off): 28 passed; failed: levels

The gating changes of run r14 redrew part of the partition's mutants. Of the
eight control survivors, two hold a clock gate open (the update lane's root
gate, and an offered window entry's gate), which changes no output but was
not proved so within the command's minute. Two more were killable: the
write-back's busy mark of window entry 19, which only a write held while a
later operation of its flow takes the entry over reaches, and a reference
term that kept entry 28 claimed while updates with a source passed through
P2, which an install behind a stream of deletes shows as the wrong victim.
The cases run gained a case for each (``case_held_superseded`` and
``case_claim_released``).

2. Second run
=============

The second run, on the same layouts with the bench of commit ``4bb6c98``,
passed at both levels::

  PASS  mutants      2 of 2 items passed, 1274 s
  SIGNOFF PASS fvt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 2345 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS fvt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutants are 27 of 30 and 14 of 20, the top's 27 of 30 and
15 of 20. Its figures were written with ``--record`` to ``signoff.csv``.
The partition took 26 minutes and the top 44 at ten threads.

3. Figures
==========

The figures of both runs, from the command's reports, are below. Slacks are
in ps, at SS for setup with 5% OCV and at FF for hold.

============================  ================  ================
Figure                        fvt_part          fvt_top
============================  ================  ================
setup, func, SS               +37.7             +42.8
hold, func, FF                +16.3             +13.9
hold, shift, FF               +16.3             +5.5
port register skew, SS        26.8              15.7
static drop, worst rail       0.39% (VSS)       1.03% (VSS)
power, TT, with memories      9.26 mW           44.67 mW
cells                         20,556            13,561 own, 95,785 in all
die                           132.948 x 132.84  335.88 x 275.4
lines and branches covered    100%, 100%        99.6%, 99.6%
DRC windows drawn             40 of 196         191 of 952
============================  ================  ================

The worst paths by class, from the ECO stage's report and the command:

* Partition setup at SS: an SRAM read of bank 1 into the update lane's P2
  victim ranking (``u_bank1_b.u_mem/rd_out`` to ``u_lanes.p2_upd_better``).
* Partition hold at FF: scan hops into the lanes' registers.
* Top setup at SS: the update port into its input skid (``upd_data`` to
  ``u_upd_queue.u_skid.main_data``), against its 510 ps input delay.
* Top hold at FF in function: scan hops between registers of the update
  queue's dispatch lanes (+13.9 ps). In shift mode the worst is the core
  reset pin into its first register (+5.5 ps), whose input delay the shift
  constraints set; the ECO stage repairs in the functional mode only.

Flat timing across both levels (own check) gives +33.1 ps setup and
+15.1 ps hold in function, +6.9 ps hold in shift; run r12 gave +2.5 ps
flat hold, which the ECO stage raised.

4. Not checked
==============

DRC ran on the windows that the command drew. Further seeds of the
partition's DRC (``--only drc --seed N``, each with its own folder) drew
40 windows each with seeds 2 to 6, all clean: with the default seed, 92
of the partition's 196 windows have been drawn. Each seed took 21
to 28 minutes at three threads; the top was not drawn again. The power ratios of the project's
own check fail (run r14, signoff/pending).
