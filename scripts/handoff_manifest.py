#!/usr/bin/env python3
"""Write the hand-off manifest: every file with its sha256, and the commit it was built from."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    output = os.path.abspath(options.output)
    files = []
    for root, _, names in os.walk(options.folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) != output:
                files.append(path)
    if not files:
        sys.exit(f"handoff_manifest: {options.folder} is empty")

    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {
        "commit": git("rev-parse", "HEAD").strip(),
        "clean": not changed,
        "changed": changed,
        "files": [{"path": os.path.relpath(path, options.folder), "bytes": os.path.getsize(path),
                   "sha256": digest(path)} for path in sorted(files)],
    }
    with open(options.output, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"manifest: {len(files)} files, commit {manifest['commit'][:12]}, "
          f"{'clean tree' if manifest['clean'] else f'{len(changed)} files changed in the tree'}")


if __name__ == "__main__":
    main()
