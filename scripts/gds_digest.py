"""Digest of a GDS file without its date stamps.

The BGNLIB and BGNSTR records hold the dates of writing, so two GDS files of
the same layout written at different times differ in those bytes only. This
script hashes every record with those dates left out, so that equal digests
mean equal layouts record for record.

    python3 scripts/gds_digest.py A.gds [B.gds ...]
"""
import hashlib
import sys

DATE_RECORDS = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    stamps = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            sys.exit("gds_digest: %s: malformed record at byte %d" % (path, offset))
        record = data[offset:offset + length]
        if record[2:4] in DATE_RECORDS:
            record = record[:4]
            stamps += 1
        sha.update(record)
        offset += length
    if stamps == 0:
        sys.exit("gds_digest: %s: no BGNLIB or BGNSTR record" % path)
    return sha.hexdigest(), stamps


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        value, stamps = digest(path)
        print("%s  %d date stamps left out  %s" % (value, stamps, path))
