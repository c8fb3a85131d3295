import argparse
import hashlib
import os
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})$")


def read_manifest(path):
    rows = {}
    commit = None
    problems = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# views of "):
                commit = line[len("# views of "):]
                continue
            if line.startswith("#") or not line.strip():
                continue
            match = ROW.match(line.strip())
            if not match:
                problems.append(f"{path}:{number}: unparsed line: {line}")
                continue
            name, size, sha = match.groups()
            if name in rows:
                problems.append(f"{path}:{number}: {name} listed twice")
            rows[name] = (int(size), sha)
    if not rows:
        problems.append(f"{path}: lists no views")
    return rows, commit, problems


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def compare(rows, reference, label, reference_label):
    faults = []
    for name in sorted(set(rows) | set(reference)):
        if name not in reference:
            faults.append(f"{name}: in {label}, not in {reference_label}")
        elif name not in rows:
            faults.append(f"{name}: in {reference_label}, not in {label}")
        elif rows[name] != reference[name]:
            (size, sha), (reference_size, reference_sha) = rows[name], reference[name]
            faults.append(f"{name}: {size} bytes sha256 {sha} in {label}, "
                          f"{reference_size} bytes sha256 {reference_sha} in {reference_label}")
    return faults


parser = argparse.ArgumentParser()
parser.add_argument("built")
parser.add_argument("committed")
parser.add_argument("--views", help="folder whose files are hashed again against the built manifest")
args = parser.parse_args()

faults = []
try:
    built, built_commit, problems = read_manifest(args.built)
    faults += problems
    committed, committed_commit, problems = read_manifest(args.committed)
    faults += problems
except OSError as error:
    sys.exit(f"views manifest check FAIL: {error}")

print(f"built:     {args.built}, views of {built_commit or 'no commit named'}")
print(f"committed: {args.committed}, views of {committed_commit or 'no commit named'}")

faults += compare(built, committed, "the build", "the committed manifest")

if args.views:
    files = {}
    for name in sorted(os.listdir(args.views)):
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or name.endswith(".new") or name.endswith(".manifest"):
            continue
        files[name] = (os.path.getsize(path), digest(path))
    if not files:
        faults.append(f"{args.views} holds no views")
    faults += compare(files, built, f"{args.views}", "the built manifest")

for fault in faults:
    print(fault)
if faults:
    print(f"views manifest check FAIL: {len(faults)} difference{'' if len(faults) == 1 else 's'}")
    sys.exit(1)
print(f"views manifest check PASS: {len(built)} views, every size and sha256 equal to the committed manifest")
