import hashlib
import sys

# The stamp is rewritten only when the inputs' content changes, so make reruns a stage on content, never on dates.
stamp = sys.argv[1]
arguments = sys.argv[2:]
split = arguments.index("--") if "--" in arguments else len(arguments)
files = arguments[:split]
settings = arguments[split + 1:]

digest = hashlib.sha256()
for name in files:
    digest.update(name.encode() + b"\0")
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
for setting in settings:
    digest.update(setting.encode() + b"\0")
value = digest.hexdigest() + "\n"

try:
    with open(stamp) as handle:
        old = handle.read()
except FileNotFoundError:
    old = ""
if old != value:
    with open(stamp, "w") as handle:
        handle.write(value)
