# -----------------------------------------------------------------------------
# gds_fixed_date.py
# Clears the write dates of a GDS file in place
# -----------------------------------------------------------------------------

import struct
import sys

# The library header (BGNLIB) and every structure header (BGNSTR) carry two
# dates of six 16-bit words. They are set to zero, as KLayout writes them
# without timestamps, so the same layout gives the same bytes. Nothing else
# in the file is touched.
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400

path = sys.argv[1]
with open(path, "r+b") as stream:
    data = bytearray(stream.read())
    position = 0
    cleared = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"GDS DATE FAIL: {path}: bad record of length {length} at byte {position}")
        if kind in DATED_RECORDS:
            if length != 28:
                sys.exit(f"GDS DATE FAIL: {path}: {DATED_RECORDS[kind]} of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"GDS DATE FAIL: {path}: no ENDLIB record")
    stream.seek(0)
    stream.write(data)

print(f"{path}: dates of {cleared} headers cleared")
