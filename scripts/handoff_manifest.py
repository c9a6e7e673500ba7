# ----------------------------------------------------------------------------
# handoff_manifest.py : list of the hand-off files and their commands
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--run", required=True, help="commit and build the views come from")
parser.add_argument("--source", action="append", default=[], help="database the views come from")
parser.add_argument("--entry", action="append", default=[], help="FILE=COMMAND")
args = parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


entries = []
for item in args.entry:
    name, _, command = item.partition("=")
    entries.append((name.strip(), " ".join(command.split())))

# Every file of the folder is listed, and every listed file is there
listed = {name for name, _ in entries}
present = {name for name in os.listdir(args.folder)
           if name != "MANIFEST" and os.path.isfile(os.path.join(args.folder, name))}
missing = sorted(listed - present)
unlisted = sorted(present - listed)
if missing or unlisted:
    sys.exit(f"handoff_manifest: missing {missing}, not listed {unlisted}")

lines = [
    "# pcs_top hand-off views",
    f"# run: {args.run}",
]
for source in args.source:
    lines.append(f"# source: {source} sha256 {digest(source)[:16]}")
lines.append("# logs/ holds the logs of the hand-off's own sessions")
lines.append("# file, bytes, sha256 (first 16), command")
for name, command in entries:
    path = os.path.join(args.folder, name)
    lines += ["", f"{name}  {os.path.getsize(path)}  {digest(path)[:16]}", f"    {command}"]

with open(os.path.join(args.folder, "MANIFEST"), "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"handoff: {args.folder}/MANIFEST, {len(entries)} files")
