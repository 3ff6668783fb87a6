import os
import sys

import klayout.db as db

target = sys.argv[1]

kit = db.Layout()
kit.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.dbu = kit.dbu
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)
via3 = layout.layer(49, 0)
metal4 = layout.layer(50, 0)


def copy_cell(name):
    cell = layout.create_cell(name)
    cell.copy_tree(kit.cell(name))
    return cell


def pin_centre(cell, pin):
    labels = layout.layer(8, 25)
    shapes = layout.layer(8, 2)
    for text in cell.shapes(labels).each():
        if text.is_text() and text.text_string == pin:
            for shape in cell.shapes(shapes).each():
                if shape.dbox.contains(text.dtext.position()):
                    return shape.dbox.center()
    sys.exit("no pin %s in %s" % (pin, cell.name))


# A via with 0.1 um of metal on every side, so that the enclosure rules
# hold on both layers.
def via(cell, layer, below, above, centre):
    cut = db.DBox(centre, centre).enlarged(0.095, 0.095)
    cell.shapes(layer).insert(cut)
    for metal in (below, above):
        cell.shapes(metal).insert(cut.enlarged(0.1, 0.1))


inverter = copy_cell("sg13g2_inv_1")
diode = copy_cell("sg13g2_antennanp")
input_pin = pin_centre(inverter, "A")
diode_pin = pin_centre(diode, "A")

# inverter input up to a 400 um Metal3 wire
bare = layout.create_cell("fault_no_diode")
bare.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
via(bare, via1, metal1, metal2, input_pin)
stack = db.DPoint(3.0, input_pin.y)
bare.shapes(metal2).insert(db.DBox(input_pin.x - 0.2, input_pin.y - 0.2, stack.x + 0.2, stack.y + 0.2))
via(bare, via2, metal2, metal3, stack)
bare.shapes(metal3).insert(db.DBox(stack.x - 0.2, stack.y - 0.15, stack.x + 400.0, stack.y + 0.15))

# the same, with the diode cell abutted on the west and joined on Metal2
protected = layout.create_cell("fault_diode")
protected.copy_shapes(bare)
protected.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
diode_place = db.DTrans(db.DVector(-1.44, 0))
protected.insert(db.DCellInstArray(diode.cell_index(), diode_place))
diode_pin = diode_place * diode_pin
via(protected, via1, metal1, metal2, diode_pin)
protected.shapes(metal2).insert(db.DBox(diode_pin.x, diode_pin.y - 0.2, input_pin.x, input_pin.y + 0.2))

# The kit's deck passes this one, since the diode is on the net, but Metal4
# joins it only after the Metal3 wire is etched.
late = layout.create_cell("fault_diode_above")
late.copy_shapes(bare)
late.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
far_place = db.DTrans(db.DVector(-10.0, 0))
late.insert(db.DCellInstArray(diode.cell_index(), far_place))
far_pin = far_place * pin_centre(diode, "A")
via(late, via1, metal1, metal2, far_pin)
via(late, via2, metal2, metal3, far_pin)
via(late, via3, metal3, metal4, far_pin)
drop = db.DPoint(10.0, input_pin.y)
via(late, via3, metal3, metal4, drop)
late.shapes(metal4).insert(db.DBox(far_pin.x - 0.2, min(far_pin.y, drop.y) - 0.2, drop.x + 0.2, max(far_pin.y, drop.y) + 0.2))

layout.write(target)
print("%s written: fault_no_diode, fault_diode and fault_diode_above" % target)
