import collections
import sys

import odb

# UNITS BY NAME PREFIX
# The first matching prefix wins. Named cells that match none of these
# (sequencer, clock and reset, beam table, memory ties) go to "other".
UNITS = [
    ("u_core/g_lane[", "lanes"),
    ("u_core/u_stave_xbar/", "crossbar"),
    ("u_core/u_correlator/", "correlator"),
    ("u_core/u_corr_mem/", "correlator"),
    ("u_core/u_collar_", "bist"),
    ("u_core/u_mbist_ctrl/", "bist"),
    ("u_core/u_spi_slave/", "spi"),
    ("u_core/u_csr/", "spi"),
    ("u_core/u_stave_rx/", "stave_rx"),
    ("u_core/u_beam_tx/", "beam_tx"),
]
WALK_LOADS = 32


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def box_row(kind, box, label, units_per_micron):
    corners = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    return "\t".join([kind] + [f"{value / units_per_micron:.3f}" for value in corners] + [label])


def main():
    database_path, table_path = sys.argv[1:3]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"placed_picture: {database_path} holds no design")
    block = chip.getBlock()
    units_per_micron = block.getDbUnitsPerMicron()

    # CELLS AND THEIR NAMED UNITS
    cells = []
    unit = {}
    unplaced = 0
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        cells.append(inst)
        name = inst.getName().replace("\\", "")
        if "/" in name:
            unit[inst.getId()] = unit_of(name)
    if not cells:
        sys.exit(f"placed_picture: {database_path} holds no placed standard cells")
    if unplaced:
        print(f"placed_picture: {unplaced} unplaced standard cells are left out")

    # NET GRAPH
    # Clock nets and nets of more than WALK_LOADS loads are left out, because
    # the clock trees, reset and scan enable reach every unit and would carry
    # one unit's colour across the die.
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        iterms = net.getITerms()
        if len(iterms) > WALK_LOADS + 1:
            continue
        if any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in iterms):
            continue
        members = {iterm.getInst().getId() for iterm in iterms if iterm.getInst().getMaster().isCore()}
        for member in members:
            neighbours[member].append(members)

    # UNITS OF UNNAMED CELLS
    # Synthesized gates (_84360_) and the flow's buffers (place7613, fanout*)
    # have flat names. They take the unit of the nearest named cells, found
    # by a breadth-first walk over the net graph that starts from every named
    # cell at once. A cell reached in the same step from several units takes
    # the unit of most of its neighbours, and a cell that no walk reaches
    # stays in "other".
    placed = {inst.getId() for inst in cells}
    frontier = list(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for source in frontier:
            for members in neighbours[source]:
                for member in members:
                    if member in placed and member not in unit:
                        votes[member][unit[source]] += 1
        for member, count in votes.items():
            unit[member] = max(sorted(count), key=count.__getitem__)
        frontier = list(votes)

    # TABLE
    rows = [box_row("die", block.getDieArea(), "", units_per_micron),
            box_row("core", block.getCoreArea(), "", units_per_micron)]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            name = inst.getName().replace("\\", "")
            label = name.removeprefix("u_core/").removesuffix("/u_ram")
            rows.append(box_row("macro", inst.getBBox(), label, units_per_micron))
        elif master.isPad():
            kind = "pad_filler" if master.getType() == "PAD_SPACER" else "pad"
            rows.append(box_row(kind, inst.getBBox(), "", units_per_micron))
        elif master.getType() == "COVER":
            rows.append(box_row("bondpad", inst.getBBox(), "", units_per_micron))
    for inst in cells:
        rows.append(box_row("cell", inst.getBBox(), unit.get(inst.getId(), "other"), units_per_micron))
    with open(table_path, "w") as handle:
        handle.write("\n".join(rows) + "\n")

    totals = collections.Counter(unit.get(inst.getId(), "other") for inst in cells)
    summary = ", ".join(f"{name} {100.0 * count / len(cells):.1f}%" for name, count in totals.most_common())
    unreached = sum(1 for inst in cells if inst.getId() not in unit)
    print(f"placed_picture: {len(cells)} standard cells ({summary}), {unreached} reached by no walk")


if __name__ == "__main__":
    main()
