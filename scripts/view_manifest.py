#!/usr/bin/env python3
import argparse
import hashlib
import pathlib


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="size and SHA-256 of each hand-off view")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    width = max(len(path.name) for path in args.files)
    lines = [f"{'file':<{width}}  {'bytes':>12}  sha256"]
    for path in sorted(args.files, key=lambda path: path.name):
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>12}  {sha256(path)}")
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
