import hashlib
import subprocess
import sys
import time
from pathlib import Path

folder = Path(sys.argv[1])


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip("\n")


# SOURCE
commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain").splitlines()
print(f"caryatid_lb hand-off, written {time.strftime('%Y-%m-%d %H:%M:%S %Z')}")
print(f"commit {commit} ({git('log', '-1', '--format=%s')})")
if changes:
    print(f"working tree dirty, {len(changes)} files changed or untracked:")
    for line in changes:
        print(f"  {line}")
else:
    print("working tree clean")
print()

# FILES
print(f"{'bytes':>12}  {'sha256':64}  file")
for path in sorted(folder.rglob("*")):
    if not path.is_file() or path.name.endswith(".part") or path.name == "MANIFEST.txt" or "logs" in path.relative_to(folder).parts:
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    print(f"{path.stat().st_size:12d}  {digest.hexdigest()}  {path.relative_to(folder)}")
