# =============================================================================
# odb_file.py  Database opening for the project's OpenROAD scripts
# =============================================================================

import sys
from pathlib import Path

import odb


# read_db aborts the whole process on a file that is not a database, so
# the header is checked first to give a message instead.
def read_block(path, tool):
    def fail(message):
        print(f"{tool}: {message}", file=sys.stderr)
        sys.exit(1)

    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            fail(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db, db.getChip().getBlock()
