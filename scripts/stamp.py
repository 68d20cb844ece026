#!/usr/bin/env python3
"""Write the digests of a stage's inputs to a stamp file, touching it only
when some input's content differs from the last stamp."""
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"stamp.py: {name} is missing")
        lines.append(f"{digest(name)}  {name}\n")
    text = "".join(lines)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
