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


def spef_record(path):
    """file_record of a SPEF as the hand-off views write it, with its date line blank."""
    path = Path(path)
    hasher = hashlib.sha256()
    size = 0
    with path.open("rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE "):
                line = b'*DATE ""\n'
            hasher.update(line)
            size += len(line)
    return {"path": str(path), "bytes": size, "sha256": hasher.hexdigest()}
