#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for name in sorted(set(sys.argv[2:])):
        digest = hashlib.sha256(pathlib.Path(name).read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}\n")
    text = "".join(lines)

    # The stamp keeps its date while the contents stay, so make reruns a stage for a change of
    # content and never for a new file date alone.
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
