# ----------------------------------------------------------------
# handoff_manifest.py  Size and SHA-256 of every hand-off file
# ----------------------------------------------------------------

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of a hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="subfolder left out, such as the logs")
    parser.add_argument("--expect", action="append", default=[], help="file that must be present")
    args = parser.parse_args()

    missing = [name for name in args.expect if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        sys.exit("handoff_manifest: missing " + ", ".join(missing))

    out = os.path.abspath(args.out)
    lines = []
    for root, folders, files in os.walk(args.folder):
        folders[:] = sorted(folder for folder in folders
                            if os.path.relpath(os.path.join(root, folder), args.folder) not in args.skip)
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.abspath(path) == out or name.endswith(".part"):
                continue
            lines.append((os.path.relpath(path, args.folder), os.path.getsize(path), digest(path)))

    with open(args.out + ".part", "w") as target:
        target.write(f"{'sha256':64s}  {'bytes':>11s}  file\n")
        for path, size, sha in sorted(lines):
            target.write(f"{sha}  {size:11d}  {path}\n")
    os.replace(args.out + ".part", args.out)
    print(f"handoff_manifest: {len(lines)} files, {sum(size for _, size, _ in lines)} bytes")


if __name__ == "__main__":
    main()
