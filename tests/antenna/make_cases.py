"""Small layouts for the antenna check's bad cases, from the kit's cells"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


# An inverter whose input carries about 2,600 um2 of Metal1, a ratio near
# 11,000: over the limit of 200 without a diode, under 20,000 with one
def case(kit, name, diode, out):
    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell(name)
    inverter = layout.cell("sg13g2_inv_1")
    antenna = layout.cell("sg13g2_antennanp")
    if inverter is None or antenna is None:
        raise SystemExit("make_cases: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    metal1 = top.shapes(layout.layer(*METAL1))
    # The inverter's input pin on Metal1 spans x 0.31 to 0.625, y 1.52 to 1.85
    metal1.insert(db.DBox(-200.0, 1.52, 0.625, 1.85))
    metal1.insert(db.DBox(-200.0, 10.0, -150.0, 60.0))
    metal1.insert(db.DBox(-200.0, 1.52, -199.67, 10.0))
    if diode == "m1":
        # The diode's pin on Metal1 spans x 0.38 to 0.63, y 1.13 to 2.68
        top.insert(db.DCellInstArray(antenna.cell_index(), db.DTrans(-1.44, 0.0)))
    elif diode == "m2":
        # Placed away from the wire, joined from its pin up to Metal2 and down
        top.insert(db.DCellInstArray(antenna.cell_index(), db.DTrans(-10.0, -10.0)))
        via1 = top.shapes(layout.layer(*VIA1))
        metal2 = top.shapes(layout.layer(*METAL2))
        via1.insert(db.DBox(-9.6, -7.6, -9.41, -7.41))
        metal1.insert(db.DBox(-9.65, -7.65, -9.36, -7.36))
        metal2.insert(db.DBox(-9.7, -7.7, -9.31, 1.80))
        via1.insert(db.DBox(-9.6, 1.59, -9.41, 1.78))
    top.write(os.path.join(out, name + ".gds"))


def main():
    kit, out = sys.argv[1], sys.argv[2]
    os.makedirs(out, exist_ok=True)
    case(kit, "no_diode", None, out)
    case(kit, "diode_m1", "m1", out)
    case(kit, "diode_m2", "m2", out)


if __name__ == "__main__":
    main()
