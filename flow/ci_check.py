"""Judges a routed level by the log of its last stage: the flow's own checks, the constraints as the router read them,
and every negative slack against the open items of signoff/pending."""

import fnmatch
import pathlib
import re
import sys
import tomllib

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

# Input ports that the sign-off configuration allows as unread drive nothing, so check_setup names them
# as unconstrained endpoints; every other name it gives is a fault.
allowed = []
configuration = pathlib.Path(f"signoff/{level}.toml")
if configuration.is_file():
    for entry in tomllib.loads(configuration.read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            allowed += entry.get("names", [])


def unread(name):
    base, _, index = name.partition("[")
    for pattern in allowed:
        stem, _, span = pattern.partition("[")
        if stem != base:
            continue
        if not span:
            return True
        bounds = [int(number) for number in span.rstrip("]").split(":")]
        if index and min(bounds) <= int(index.rstrip("]")) <= max(bounds):
            return True
    return False


# constraints: check_setup's warnings, and SDC lines that found nothing
for match in re.finditer(r"^Warning: There (?:are|is) (.*)\n((?:  \S.*\n)*)", text, re.M):
    names = match[2].split()
    if "unconstrained endpoint" in match[1] and names and all(unread(name) for name in names):
        print(f"ci_check {level}: {len(names)} unconstrained endpoints, all unread inputs that the sign-off configuration allows")
        continue
    faults.append(f"constraints: There are {match[1]} {' '.join(names[:5])}")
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
