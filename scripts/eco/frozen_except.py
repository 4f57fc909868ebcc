import re
import sys

# usage: frozen_except.py PATCH REMOVED RESIZED CHAINS CONFIG
# Rewrites the except list of the [frozen] table in CONFIG between its marker
# lines, from the ECO's patch file, its lists of removed and resized cells and
# its chain file.
if len(sys.argv) != 6:
    sys.exit("usage: frozen_except.py PATCH REMOVED RESIZED CHAINS CONFIG")
patch_path, removed_path, resized_path, chains_path, config_path = sys.argv[1:]
BEGIN = "# EXCEPT BEGIN"
END = "# EXCEPT END"


def register(name):
    return re.sub(r"\$.*", "", name) + "*"


added, moved = [], []
for line in open(patch_path):
    fields = line.split()
    if fields[0] == "register":
        added.append(fields[1])
    elif fields[0] == "endpoint" and fields[1] not in added:
        moved.append(fields[1])

# The flop after each new register in its chain takes its scan data from it.
followers = []
flops = [line.split(None, 1)[1].strip() for line in open(chains_path) if line.startswith("flop ")]
new = set(added)
for index, flop in enumerate(flops[:-1]):
    if flop in new and flops[index + 1] not in new:
        followers.append(flops[index + 1])

removed = sorted({line.split()[0].replace("\\", "") for line in open(removed_path) if line.strip()})
resized = sorted({line.split()[0].replace("\\", "") for line in open(resized_path) if line.strip()})

groups = [
    ("registers that the patch adds", sorted(added)),
    ("registers whose next state the patch changes", sorted(register(name) for name in set(moved))),
    ("flops whose scan data now comes from a new register", sorted(register(name) for name in set(followers))),
    ("cells that the patch leaves without loads, and their antenna diodes", removed),
    ("start cells sized up in place on paths that the ECO's wires slowed", resized),
]
lines = [BEGIN + " (written by scripts/eco/frozen_except.py from the ECO's patch, chains and removed cells)",
         "except = ["]
for title, names in groups:
    lines.append(f"  # {title}: {len(names)}")
    lines += [f'  "{name}",' for name in names]
lines += ["]", END]

text = open(config_path).read()
start, end = text.index(BEGIN), text.index(END) + len(END)
open(config_path, "w").write(text[:start] + "\n".join(lines) + text[end:])
print(f"frozen except: {len(added)} added, {len(set(moved))} changed, {len(set(followers))} scan followers, "
      f"{len(removed)} removed, {len(resized)} resized")
