# ============================================================================
# verdicts.py : PASS and FAIL lines of the project's checks
# ============================================================================


class Report:
    def __init__(self):
        self.failed = 0

    def judge(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            self.failed += 1

    def note(self, name, detail):
        print("NOTE %s: %s" % (name, detail))
