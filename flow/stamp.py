#!/usr/bin/env python3
"""Content stamp of a build stage.

Writes the SHA-256 of the named files' contents and of the given settings to
STAMP, and leaves STAMP untouched when that sum has not changed, so make redoes
a stage only when what it reads has changed.

    stamp.py STAMP FILE... [-- SETTING...]
"""

import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE... [-- SETTING...]")
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    files, settings = (words[: words.index("--")], words[words.index("--") + 1 :]) if "--" in words else (words, [])

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv)
