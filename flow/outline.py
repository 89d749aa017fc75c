import math
import re
import sys
from pathlib import Path

ASPECT = 4.5
UTILIZATION = 0.52
MARGIN = 1.08   # four rows, and ten 0.108 um steps of the site and M1 grid
ROW = 0.27
SITE = 0.054
MACROS = {"fakeregfile_128x64": 8.36 * 33.6, "fakeregfile_32x46": 6.08 * 16.8}

# Run on the first synthesis report: python3 flow/outline.py synth_stat.txt
# Liberty areas of the macros differ from their LEF outlines, so the macros are counted by outline.
stat = Path(sys.argv[1]).read_text()
chip = float(re.search(r"Chip area for module '\\lsu': ([\d.]+)", stat)[1])
cells = chip
macros = 0.0
for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(fakeregfile_\w+)$", stat, re.M):
    cells -= float(area)
    macros += int(count) * MACROS[name]
core_area = (cells + macros) / UTILIZATION

# (ASPECT * H - 2 * MARGIN) * (H - 2 * MARGIN) = core_area, with the core height in whole rows
a, b, c = ASPECT, -2 * MARGIN * (ASPECT + 1), 4 * MARGIN * MARGIN - core_area
die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
rows = round((die_height - 2 * MARGIN) / ROW)
die_height = rows * ROW + 2 * MARGIN
die_width = ASPECT * die_height
sites = math.floor((die_width - 2 * MARGIN) / SITE + 1e-6)
core_right = MARGIN + sites * SITE
print(f"# cells {cells:.1f} um2, macros {macros:.1f} um2, core {(core_right - MARGIN) * rows * ROW:.1f} um2, "
      f"utilization {100 * (cells + macros) / ((core_right - MARGIN) * rows * ROW):.1f}%")
print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
print(f"export CORE_AREA = {MARGIN} {MARGIN} {core_right:.3f} {MARGIN + rows * ROW:.3f}")
