#!/usr/bin/env python3
# ============================================================================
# png_note.py : text note added to a PNG picture
# ============================================================================

import struct
import sys
import zlib


def main():
    path, note = sys.argv[1], sys.argv[2]
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit("%s is no PNG file" % path)
    body = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
