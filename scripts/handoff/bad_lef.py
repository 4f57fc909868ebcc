#!/usr/bin/env python3
import re
import sys

# BAD ABSTRACTS
# topmetal2: the TopMetal1 obstruction moved to TopMetal2, where the chip grid runs.
# buried: the clk_eq pin moved 20 um into the block, under the obstructions.
# shifted: the clk_eq pin moved 0.1 um along the edge, off its track.
# noantenna: the clk_eq pin without its antenna values.
MOVES = {"buried": (0.0, 20.0), "shifted": (0.1, 0.0)}
if len(sys.argv) != 4 or sys.argv[1] not in ("topmetal2", "buried", "shifted", "noantenna"):
    sys.exit("usage: scripts/handoff/bad_lef.py topmetal2|buried|shifted|noantenna LEF OUT")
kind, source, target = sys.argv[1:]
text = open(source).read()
if kind == "topmetal2":
    changed = re.sub(r"^    LAYER TopMetal1 ;$", "    LAYER TopMetal2 ;", text, flags=re.M)
elif kind == "noantenna":
    changed = re.sub(r"(\n  PIN clk_eq\n(?:.*\n)*?  END clk_eq)",
                     lambda match: re.sub(r"\n    ANTENNA[^\n]*", "", match.group(1)), text, count=1)
else:
    dx, dy = MOVES[kind]

    def move(match):
        x1, y1, x2, y2 = map(float, match.group(2).split())
        return f"{match.group(1)}{x1 + dx:.2f} {y1 + dy:.2f} {x2 + dx:.2f} {y2 + dy:.2f} ;"
    changed = re.sub(r"(PIN clk_eq\n(?:.*\n)*?\s+RECT\s+)(\S+ \S+ \S+ \S+) ;", move, text, count=1)
if changed == text:
    sys.exit(f"bad_lef: nothing to change in {source}")
open(target, "w").write(changed)
