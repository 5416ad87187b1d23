# -----------------------------------------------------------------------------
# files.py
# Size and digest of an input file
# -----------------------------------------------------------------------------

import hashlib
from pathlib import Path


def file_record(path):
    path = Path(path)
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return {"path": str(path), "bytes": path.stat().st_size, "sha256": hasher.hexdigest()}
