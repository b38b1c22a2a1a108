#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import pathlib
import sys


def expected_views(top):
    views = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_pg.v"]
    for corner in ("slow", "typ", "fast"):
        views += [f"{top}_{corner}.lib", f"{top}_{corner}.spef"]
    for mode in ("func", "shift", "capture", "bist"):
        views.append(f"{top}_{mode}.sdc")
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and list them with size and SHA-256.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--top", default="mlat_chip")
    parser.add_argument("--out", type=pathlib.Path, help="manifest file, by default MANIFEST.txt in the folder")
    args = parser.parse_args()
    out = args.out or args.folder / "MANIFEST.txt"

    # Remove an old manifest first, so that a failed run leaves none
    if out.exists():
        out.unlink()

    # Check every expected view
    views = expected_views(args.top)
    print(f"manifest: checking {len(views)} views in {args.folder}")
    faults = 0
    for name in views:
        path = args.folder / name
        if not path.is_file():
            print(f"FAIL missing: {name}")
            faults += 1
        elif path.stat().st_size == 0:
            print(f"FAIL empty: {name}")
            faults += 1
    if faults:
        print(f"FAIL manifest: {faults} of {len(views)} views missing or empty, no manifest written")
        return 1

    # List every file of the folder, views and any other
    names = sorted(path.name for path in args.folder.iterdir() if path.is_file() and path != out)
    lines = []
    for name in names:
        path = args.folder / name
        lines.append(f"{name} {path.stat().st_size} {sha256(path)}")
        print(f"manifest: {lines[-1]}")
    out.write_text("# file size_bytes sha256\n" + "\n".join(lines) + "\n")
    print(f"PASS manifest: {len(views)} views present, {len(names)} files listed in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
