import re
import sys

# The first clock-to-output table of sym_tvalid gets 0.1 ns more, an arc that
# the configuration stream does not reach.
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("sym_tvalid")')
values = re.compile(r'values\("([0-9.]+)')
found = values.search(text, start)
raised = f"{float(found.group(1)) + 0.1:.5f}"
text = text[:found.start(1)] + raised + text[found.end(1):]
open(path, "w").write(text)
print(f"sym_tvalid cell_rise {found.group(1)} raised to {raised} in {path}")
