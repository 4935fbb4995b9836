# ============================================================================
# antenna_sram_wire.py  An SRAM input with a long Metal2 wire, for check-antenna-gds
# ============================================================================
# Writes a GDS with one two-port checkpoint SRAM, from the kit's layout, and
# a Metal2 wire of 120 um by 0.26 um on its pin B_ADDR[7]. The wire adds 155
# to the 82 of the macro's own metal over the pin's gate area (0.20085 um2,
# the macro's LEF), 237 against the limit of 200. With -rd diode=1 an
# sg13g2_antennanp from the kit's cell layout joins the wire's far end
# through a Via1, which must clear the fault.

import os
import pya

# Given with -rd: output, diode (0 or 1)

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
METAL2 = (10, 0)
VIA1 = (19, 0)
ORIGIN_Y = 200.0
PIN_LEFT, PIN_RIGHT = 324.355, 324.615   # B_ADDR[7] in the macro's LEF
WIRE_LENGTH = 120.0
DIODE_PIN = (0.68, 2.38)                 # within pin A of sg13g2_antennanp

layout = pya.Layout()
layout.dbu = 0.001
layout.read(os.path.join(KIT, "sg13g2_sram", "gds", SRAM + ".gds"))
layout.read(os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
sram = layout.cell(SRAM)
if sram is None:
    raise RuntimeError("no cell %s in the kit's SRAM layout" % SRAM)

top = layout.create_cell("antenna_case")
um = lambda value: int(round(value / layout.dbu))
top.insert(pya.CellInstArray(sram.cell_index(), pya.Trans(0, um(ORIGIN_Y))))

bottom = ORIGIN_Y - WIRE_LENGTH
wire = pya.Box(um(PIN_LEFT), um(bottom), um(PIN_RIGHT), um(ORIGIN_Y + 0.26))
top.shapes(layout.layer(*METAL2)).insert(wire)
print("Metal2 wire %.2f um2 on %s/B_ADDR[7]" % (wire.area() * layout.dbu ** 2, SRAM))

if diode == "1":
    cell = layout.cell("sg13g2_antennanp")
    if cell is None:
        raise RuntimeError("no cell sg13g2_antennanp in the kit's cell layout")
    centre = (PIN_LEFT + PIN_RIGHT) / 2
    via = pya.Box(um(centre - 0.095), um(bottom + 0.035), um(centre + 0.095), um(bottom + 0.225))
    top.shapes(layout.layer(*VIA1)).insert(via)
    top.insert(pya.CellInstArray(cell.cell_index(),
                                 pya.Trans(um(centre - DIODE_PIN[0]), um(bottom + 0.13 - DIODE_PIN[1]))))
    print("sg13g2_antennanp joined at the wire's far end")
elif diode != "0":
    raise RuntimeError("diode must be 0 or 1, not %s" % diode)

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
