"""Write a copy of a GDS without the top cell's instances of one cell.

Usage: $PYTHON_EXE drop_cells.py IN.gds TOP CELL OUT.gds

Run it with a Python that has the klayout module. It makes the bad case of
the stricter antenna check: the final GDS without its antenna diodes.
"""
import sys

import klayout.db as db


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip())
        return 2
    source, top_name, cell_name, target = argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    cell = layout.cell(cell_name)
    if top is None or cell is None:
        print(f"no cell {top_name if top is None else cell_name} in {source}")
        return 2
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.delete()
            removed += 1
    layout.write(target)
    print(f"wrote {target} without {removed} instances of {cell_name}")
    return 0 if removed else 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
