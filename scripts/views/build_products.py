#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Print the hashes of the views that stay in the build folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--command", required=True, help="the command that makes them")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if commit.returncode != 0 or changes.returncode != 0:
        print("build products: not in a git checkout")
        return 1
    state = "with uncommitted changes" if changes.stdout.strip() else "clean"
    print(f"commit {commit.stdout.strip()} ({state}), made by: {arguments.command}")

    missing = 0
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            print(f"missing  {path}")
            missing += 1
            continue
        print(f"{sha256(path)}  {name}  {os.path.getsize(path)} bytes")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
