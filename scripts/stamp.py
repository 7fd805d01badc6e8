#!/usr/bin/env python3
"""Write a digest of the named files and words, touching the stamp only when it changes."""

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        path = Path(item)
        if path.is_file():
            digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
