# Merged partition check

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL: {gds} has no cell {top}")
    raise SystemExit(1)
partition_cell = layout.cell(partition)
placements = 0
if partition_cell is not None:
    placements = sum(1 for inst in top_cell.each_inst() if inst.cell_index == partition_cell.cell_index())
failures = []
if partition_cell is None:
    failures.append(f"{gds} has no cell {partition}")
elif partition_cell.child_instances() == 0:
    failures.append(f"cell {partition} in {gds} is empty, so the partition's GDS was not merged")
if placements != int(copies):
    failures.append(f"{top} places {partition} {placements} times, not {copies}")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    raise SystemExit(1)
print(f"GDS check: {top} places {placements} copies of {partition}, whose cell holds "
      f"{partition_cell.child_instances()} instances")
