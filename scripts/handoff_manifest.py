#!/usr/bin/env python3

import argparse
import hashlib
import subprocess
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # A view built from uncommitted scripts or constraints is marked as such.
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return head + (" with uncommitted changes" if changes else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    out = Path(args.out)
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != out)
    if not files:
        raise SystemExit(f"{folder}: no views")

    lines = [
        f"Handoff views of {args.design}",
        "",
        f"Commit: {commit()}",
        f"Run: {args.run}",
        "",
        f"{'File':<44} {'Bytes':>12}  SHA-256",
    ]
    for path in files:
        lines.append(f"{path.relative_to(folder).as_posix():<44} {path.stat().st_size:>12}  {sha256(path)}")
    lines += ["", "Notes", ""]
    lines += Path(args.notes).read_text().rstrip().splitlines()
    out.write_text("\n".join(lines) + "\n")
    print(out.read_text())


if __name__ == "__main__":
    main()
