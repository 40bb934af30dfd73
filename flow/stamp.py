#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path

# usage: stamp.py STAMP [FILE ...] [-- TEXT ...]
# the stamp is rewritten only when the hash of the inputs changes, so make sees content, not dates

stamp = Path(sys.argv[1])
arguments = sys.argv[2:]
files = arguments
texts = []
if "--" in arguments:
    split = arguments.index("--")
    files = arguments[:split]
    texts = arguments[split + 1:]

digest = hashlib.sha256()
for name in sorted(set(files)):
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    digest.update(name.encode() + b"\0")
    digest.update(hashlib.sha256(path.read_bytes()).digest())
for text in texts:
    digest.update(b"\1" + " ".join(text.split()).encode())

line = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != line:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")
