#!/usr/bin/env python3
"""SHA-256 of a release's routed files, written from its release build and checked against a rebuild.

Usage: release_hashes.py write BUILD RELEASE OUT
       release_hashes.py check BUILD LIST
"""

import hashlib
import os
import re
import sys

LEVELS = ["corr_channel", "coruh_corr", "coruh_corr_eco1"]
FILES = ["final.def", "final.v", "final.gds"]

# The hand-off names each file by level, and its top comes from ECO 1's database
HANDOFF_NAMES = {
    "corr_channel/final.gds": "corr_channel.gds",
    "corr_channel/final.v": "corr_channel.v",
    "coruh_corr_eco1/final.gds": "coruh_corr.gds",
    "coruh_corr_eco1/final.v": "coruh_corr.v",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def released_files():
    return [f"{level}/{name}" for level in LEVELS for name in FILES]


def read_manifest(build):
    """The release commit and the hand-off's hashes, from the build's MANIFEST.tsv."""
    path = os.path.join(build, "handoff", "MANIFEST.tsv")
    if not os.path.isfile(path):
        sys.exit(f"FAIL release_hashes: no {path}; the release run's make handoff writes it")
    commits = set()
    hashes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "file":
                continue
            if len(fields) != 4:
                sys.exit(f"FAIL release_hashes: unparsed line in {path}: {line.strip()}")
            hashes[fields[0]] = fields[2]
            commits.add(fields[3])
    if len(commits) != 1:
        sys.exit(f"FAIL release_hashes: {path} names {len(commits)} commits")
    commit = commits.pop()
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        sys.exit(f"FAIL release_hashes: {path} was written from {commit}, not a clean commit")
    return commit, hashes


def write(build, release, out):
    commit, handoff = read_manifest(build)
    lines = [
        f"# Release {release}, commit {commit}, written by scripts/release_hashes.py write {build} {release} {out}",
    ]
    for name in released_files():
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            sys.exit(f"FAIL release_hashes: no {path}")
        digest = sha256(path)
        if name in HANDOFF_NAMES and handoff.get(HANDOFF_NAMES[name]) != digest:
            sys.exit(f"FAIL release_hashes: {path} differs from the hand-off's {HANDOFF_NAMES[name]}")
        lines.append(f"{digest}  {name}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release_hashes: {len(lines) - 1} files of release {release} ({commit[:7]}) written to {out}")


def check(build, listing):
    expected = {}
    header = None
    with open(listing) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# Release "):
                header = line
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                sys.exit(f"FAIL read: unparsed line in {listing}: {line}")
            expected[match.group(2)] = match.group(1)
    if header is None:
        sys.exit(f"FAIL read: {listing} has no release line")
    if sorted(expected) != sorted(released_files()):
        sys.exit(f"FAIL read: {listing} does not list exactly the {len(released_files())} released files")
    release = header.split(",")[0][2:].lower()

    failed = 0
    for name in released_files():
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            print(f"FAIL release_hashes: no {path}")
            failed += 1
        elif sha256(path) != expected[name]:
            print(f"FAIL release_hashes: {path} differs from {release}")
            failed += 1
        else:
            print(f"same {name}")
    if failed:
        sys.exit(f"release_hashes: {failed} of {len(expected)} files differ from {release}")
    print(f"PASS release_hashes: {len(expected)} files equal {release}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
