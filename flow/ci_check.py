"""Judges a routed level by the log of its last stage: the flow's own checks, the constraints as the router read them,
and every negative slack against the open items of signoff/pending."""

import fnmatch
import pathlib
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: ci_check.py LEVEL LOG")
level, log = sys.argv[1], pathlib.Path(sys.argv[2])
text = log.read_text()
faults = []

# the flow's checks, a line each: 'check: NAME COUNT examples'
checks = re.findall(r"^check: (\w+) (\d+)(.*)$", text, re.M)
if not checks:
    faults.append("no flow checks in the log")
for name, count, examples in checks:
    if int(count):
        faults.append(f"{name}: {count}{examples.rstrip()}")

# the router's own count at the end of its last pass
counts = re.findall(r"Number of violations = (\d+)", text)
if counts and int(counts[-1]):
    faults.append(f"router: {counts[-1]} violations after the last pass")

# constraints: check_setup's warnings, and SDC lines that found nothing
for line in re.findall(r"^Warning: There (?:are|is) .*$", text, re.M):
    faults.append(f"constraints: {line.removeprefix('Warning: ')}")
for line in re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$", text, re.M):
    faults.append(f"constraints: {line}")

# slack at each corner, the last report of the log
slacks = {}
for scene, setup, hold in re.findall(r"^timing: \S+ (\w+) setup (\S+) tns \S+ hold (\S+)", text, re.M):
    slacks[scene] = (float(setup), float(hold))
if not slacks:
    faults.append("no timing report in the log")

pending = []
listing = pathlib.Path("signoff/pending")
if listing.is_file():
    for line in listing.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name, check, item = (line.split()[0].split(":", 2) + ["", ""])[:3]
        pending.append((name, check, item or "*"))


def listed(item):
    return any(fnmatch.fnmatchcase(level, name) and check == "slack" and fnmatch.fnmatchcase(item, pattern)
               for name, check, pattern in pending)


opened = []
for scene, (setup, hold) in sorted(slacks.items()):
    for kind, slack in (("setup", setup), ("hold", hold)):
        if slack >= 0:
            continue
        item = f"{kind}/func/{scene.upper()}"
        if listed(item):
            opened.append(f"{item} {slack:.2f} ps")
        else:
            faults.append(f"slack: {item} {slack:.2f} ps, not in signoff/pending")

for line in opened:
    print(f"ci_check {level}: open {line}")
for line in faults:
    print(f"ci_check {level}: FAIL {line}")
summary = ", ".join(f"{scene} setup {setup:.2f} hold {hold:.2f}" for scene, (setup, hold) in sorted(slacks.items()))
print(f"ci_check {level}: {len(faults)} failed ({summary})")
sys.exit(1 if faults else 0)
