# Base-layer identity

import hashlib
import os
import re
import sys

import odb


def fail(message):
    print(f"base_layers: FAIL {message}")
    sys.exit(1)


def read_hash(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    hashes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not re.fullmatch(r"[0-9a-f]{64}", text):
                fail(f"{path} line {number} unparsed: {text}")
            hashes.append(text)
    if len(hashes) != 1:
        fail(f"{path} holds {len(hashes)} hashes, not one")
    return hashes[0]


def main():
    database_path = os.environ.get("ALIC_CHECK_DB", "")
    hash_path = os.environ.get("ALIC_BASE_HASH", "")
    if not os.path.isfile(database_path):
        fail(f"database {database_path or '(ALIC_CHECK_DB unset)'} is missing")
    committed = read_hash(hash_path) if hash_path else None

    # Read the database
    print(f"base_layers: reading {database_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"{database_path} holds no block")

    # Hash one sorted line per instance
    # The lines are "name master x y orientation" with x and y in database units, each ended by a newline.
    lines = []
    for inst in block.getInsts():
        x, y = inst.getLocation()
        lines.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}\n")
    if not lines:
        fail(f"{database_path} holds no instance")
    lines.sort()
    digest = hashlib.sha256("".join(lines).encode()).hexdigest()
    print(f"base_layers: {len(lines)} instances in {block.getName()}, "
          f"{block.getDbUnitsPerMicron()} units per um")
    print(f"base_layers: sha256 {digest}")

    # Compare with the committed hash
    if committed is None:
        return
    if digest != committed:
        print(f"base_layers: FAIL the base layers differ from {hash_path}")
        print(f"base_layers:   committed {committed}")
        print(f"base_layers:   found     {digest}")
        sys.exit(1)
    print(f"base_layers: PASS, equal to {hash_path}")


main()
