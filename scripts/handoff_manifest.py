# Manifest of the hand-off folder: source commit, working tree, and each file with its size and sha256
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stale_inputs(results):
    """Project files named by the build's stage stamps whose content differs from the checkout."""
    differing = set()
    stamps = sorted(name for name in os.listdir(results) if name.endswith(".inputs"))
    if not stamps:
        sys.exit(f"handoff_manifest: no stage stamps (*.inputs) in {results}")
    for stamp in stamps:
        with open(os.path.join(results, stamp)) as source:
            for line in source:
                recorded, path = line.split(maxsplit=1)
                path = path.strip()
                if path.startswith("build/"):
                    continue
                local = os.path.join(ROOT, path)
                if not os.path.isfile(local) or sha256(local) != recorded:
                    differing.add(path)
    return sorted(differing)


def handoff_set(top):
    """Every file of the hand-off set; the functional Liberty views keep the names of release 1.0."""
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef"]
    for corner in CORNERS:
        names.append(f"{top}_{corner}.lib")
        names.append(f"{top}_scan_shift_{corner}.lib")
        names += [f"{top}_{mode}_{corner}.sdc" for mode in MODES]
    return names + ["slices.tcl", "slice_map.tcl", "scan_chains.tsv", "scan_chains.txt", "spare_map.tsv"]


MODES = ["func", "scan_shift"]
CORNERS = ["slow", "typical", "fast"]

if len(sys.argv) != 3:
    sys.exit("usage: handoff_manifest.py HANDOFF_FOLDER RESULTS_FOLDER")
folder, results = sys.argv[1:]
missing = [name for name in handoff_set("peipus_se") if not os.path.isfile(os.path.join(folder, name))]
if missing:
    sys.exit(f"handoff_manifest: missing from {folder}: {', '.join(missing)}")

commit = git("rev-parse", "HEAD").strip()
status = git("status", "--porcelain").splitlines()
changed = [line[3:] for line in status if not line.startswith("??")]
untracked = [line[3:] for line in status if line.startswith("??")]
stale = stale_inputs(results)

print("Peipus-SE (peipus_se) hand-off views")
print()
print(f"Commit: {commit}")
if changed or untracked:
    print(f"Working tree: uncommitted changes, {len(changed)} tracked files changed, {len(untracked)} untracked")
    for path in changed:
        print(f"  changed    {path}")
    for path in untracked:
        print(f"  untracked  {path}")
else:
    print("Working tree: clean")
print(f"Build: {os.path.relpath(os.path.abspath(results), ROOT)}")
if stale:
    print(f"Build inputs that differ from this checkout: {', '.join(stale)}")
else:
    print("Build inputs that differ from this checkout: none")
print()
print(f"{'bytes':>12}  {'sha256':64}  file")
expected = set(handoff_set("peipus_se"))
others = []
for name in sorted(os.listdir(folder)):
    path = os.path.join(folder, name)
    if name.startswith("manifest") or not os.path.isfile(path):
        continue
    if name not in expected:
        others.append(name)
        continue
    print(f"{os.path.getsize(path):>12}  {sha256(path)}  {name}")
if others:
    print()
    print(f"Not part of the hand-off set: {', '.join(others)}")
