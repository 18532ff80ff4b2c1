# =============================================================================
# antenna_gds_cases.py : small streams for scripts/check_antenna_gds.py
# =============================================================================
# $PYTHON_EXE tests/cases/antenna_gds_cases.py OUT_DIR
#
# Each stream holds one gate (poly 0.15 um over diffusion 0.42 um, 0.063 um2)
# with a contact stack from poly to met4, drawn on the kit's GDS layers, and
# its wires carry a net name as property 1, as the flow's stream does.
#   long_met4.gds      200 um of met4 on the gate, nothing else: ratio
#                      about 5,100 on met4 against 400, so the check fails.
#   diode_met1.gds     100 um of met4 and a 0.5 um2 diffusion joined on met1:
#                      about 2,560 against 2,800, so it passes.
#   diode_above.gds    a 30 um met3 piece on the gate, and the same diode
#                      joined only through met4 at the far end: met3 has no
#                      diffusion (about 770 against 400) and fails; met4
#                      passes.
import os
import sys

import klayout.db as db

L = {"diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20),
     "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
     "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20)}


def stream(path, draw):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("gatecell")
    put = lambda c, name, box: c.shapes(layout.layer(*L[name])).insert(db.Box(*box))
    # The gate and its poly contact, inside a cell as a standard cell has it
    put(cell, "diff", (0, 0, 1000, 420))
    put(cell, "poly", (400, -200, 550, 1200))
    put(cell, "poly", (300, 700, 800, 1200))
    put(cell, "licon1", (465, 865, 635, 1035))
    put(cell, "li1", (300, 700, 800, 1200))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

    def wire(name, box):
        shape = top.shapes(layout.layer(*L[name])).insert(db.Box(*box))
        shape.set_property(1, "net_a")

    draw(layout, top, put, wire)
    layout.write(path)


def stack(put_wire, x, y, up_to):
    cuts = [("mcon", "met1"), ("via", "met2"), ("via2", "met3"), ("via3", "met4")]
    for cut, metal in cuts:
        put_wire(cut, (x + 165, y + 165, x + 335, y + 335))
        put_wire(metal, (x, y, x + 500, y + 500))
        if metal == up_to:
            break


def long_met4(layout, top, put, wire):
    stack(wire, 300, 700, "met4")
    wire("met4", (300, 700, 200300, 1000))


def diode(put, top, x):
    put(top, "diff", (x, 3000, x + 1000, 3500))
    put(top, "licon1", (x + 400, 3165, x + 570, 3335))
    put(top, "li1", (x + 300, 3000, x + 800, 3500))


def diode_met1(layout, top, put, wire):
    stack(wire, 300, 700, "met4")
    wire("met4", (300, 700, 100300, 1000))
    diode(put, top, 0)
    wire("mcon", (465, 3165, 635, 3335))
    wire("met1", (300, 700, 800, 3500))


def diode_above(layout, top, put, wire):
    stack(wire, 300, 700, "met3")
    wire("met3", (300, 700, 30300, 1000))
    wire("via3", (30000, 765, 30170, 935))
    wire("met4", (29800, 700, 60300, 1000))
    diode(put, top, 60000)
    stack(wire, 60000, 3000, "met4")
    wire("met4", (60000, 700, 60500, 3500))


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, draw in (("long_met4", long_met4), ("diode_met1", diode_met1), ("diode_above", diode_above)):
    stream(os.path.join(out, f"{name}.gds"), draw)
print(f"antenna cases written to {out}")
