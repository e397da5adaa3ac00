import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="open a GDS view and find its top cell and the blocks inside it")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", default=None, help="a cell that the top must hold")
    parser.add_argument("--block-gds", default=None, help="the block's own GDS, whose top must match the cell")
    parser.add_argument("--count", type=int, default=None, help="instances of the block that the top must hold")
    arguments = parser.parse_args()

    faults = []
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        print(f"fault: {arguments.gds} can't be read: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        faults.append(f"{arguments.gds} has top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None or top.bbox().empty():
        faults.append(f"{arguments.gds} has no drawn cell {arguments.top}")
    else:
        box = top.dbbox()
        print(f"gds {arguments.top}: {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells,"
              f" {layout.layers()} layers")

    # the block's cell: present, placed in the top, drawn, and the same size as the block's own top cell
    if arguments.block and top is not None:
        block = layout.cell(arguments.block)
        if block is None:
            faults.append(f"{arguments.gds} has no cell {arguments.block}")
        else:
            placed = sum(instance.size() for instance in top.each_inst()
                         if instance.cell_index == block.cell_index())
            if placed == 0 or (arguments.count is not None and placed != arguments.count):
                faults.append(f"{arguments.top} holds {placed} instances of {arguments.block}, not {arguments.count}")
            if block.bbox().empty() or block.child_cells() == 0:
                faults.append(f"cell {arguments.block} is empty")
            if arguments.block_gds:
                own = db.Layout()
                own.read(arguments.block_gds)
                own_top = own.cell(arguments.block)
                if own_top is None:
                    faults.append(f"{arguments.block_gds} has no cell {arguments.block}")
                elif own_top.dbbox() != block.dbbox() or own_top.child_cells() != block.child_cells():
                    faults.append(f"cell {arguments.block} differs from the top of {arguments.block_gds}")
            print(f"gds {arguments.top}: {placed} instances of {arguments.block},"
                  f" {block.child_cells()} cells below it")

    for fault in faults:
        print(f"fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
