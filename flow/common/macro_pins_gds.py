# Pin shapes of the memory macros, on the drawing layers, as a GDS of their own. The macros ship
# without GDS and stream as empty cells, so the wires and vias that land on their pins would stand bare.
# klayout -zz -r macro_pins_gds.py -rd tech_file=T.lyt -rd lefs="A.lef B.lef" -rd out_file=pins.gds
import pya

tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options
options.lefdef_config.produce_obstructions = False

source = pya.Layout()
for lef in lefs.split():  # noqa: F821
    source.read(lef, options)

target = pya.Layout()
target.dbu = source.dbu
pin_datatype = options.lefdef_config.pins_datatype
for cell in source.each_cell():
    macro = target.create_cell(cell.name)
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawing = target.layer(info.layer, 0)
        for shape in cell.shapes(index).each():
            macro.shapes(drawing).insert(shape)
    if macro.is_empty():
        raise SystemExit(f"no pin shapes in {cell.name}")
    print(f"{cell.name}: {macro.bbox()}")

target.write(out_file)  # noqa: F821
