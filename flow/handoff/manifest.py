#!/usr/bin/env python3
# ==============================================================================
# manifest.py
# Size and checksum of every hand-off file
# ==============================================================================

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """The commit and whether tracked files differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        sys.exit("manifest: git cannot name the commit")
    changed = len(status.stdout.splitlines())
    mark = f" (modified: {changed} tracked files differ from it)" if changed else " (clean)"
    return head.stdout.strip() + mark


def main():
    parser = argparse.ArgumentParser(description="size and checksum of every hand-off file")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    folder = Path(args.out).parent
    rows = []
    for name in args.files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"manifest: missing or empty {name}")
        if path.parent.resolve() != folder.resolve():
            sys.exit(f"manifest: {name} lies outside {folder}")
        rows.append((path.name, path.stat().st_size, sha256(path)))

    width = max(len(row[0]) for row in rows)
    lines = ["# Casiquiare-DEI hand-off",
             f"# Commit {commit()}",
             f"# Written {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}",
             f"# {'File':<{width - 2}} {'Bytes':>12}  SHA-256"]
    lines += [f"{name:<{width}} {size:>12}  {digest}" for name, size, digest in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, {sum(row[1] for row in rows):,} bytes, {lines[1][2:]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
