#!/usr/bin/env python3
# The signature is rewritten only when the inputs' content changes, so make
# reruns a stage after an edit and not after a fresh checkout.

import hashlib
import pathlib
import sys


def main(argv):
    target = pathlib.Path(argv[1])
    words = argv[2:]
    if "--" in words:
        split = words.index("--")
        files, texts = words[:split], words[split + 1:]
    else:
        files, texts = words, []

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for text in texts:
        digest.update(b"\1" + text.encode())
    line = digest.hexdigest() + "\n"

    if target.is_file() and target.read_text() == line:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line)


if __name__ == "__main__":
    main(sys.argv)
