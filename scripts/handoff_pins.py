import re
import sys

import klayout.db as db

# Shapes may differ by less than 0.01 um, well below the 0.024 um width of
# an M4 or M5 pin, so a pin moved by one track always fails.
TOLERANCE = 0.01


def layer_numbers(tech_path):
    with open(tech_path) as handle:
        text = handle.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    if not numbers:
        sys.exit(f"pins: no layer map in {tech_path}")
    return numbers


def read_abstract(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            name, use, layer, *box = line.split()
            pin = pins.setdefault(name, {"use": use, "layers": {}})
            pin["layers"].setdefault(layer, []).append(tuple(float(value) for value in box))
    return pins


def lef_region(boxes, dbu):
    region = db.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return region.merged()


def main():
    shape_path, gds_path, tech_path, cell_name = sys.argv[1:5]
    numbers = layer_numbers(tech_path)
    abstract = read_abstract(shape_path)

    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"pins: no cell {cell_name} in {gds_path}")

    # signal pins from the top cell's pin shapes and their labels
    gds = {}
    metals = sorted({name for name in numbers if re.fullmatch(r"M\d+", name)})
    for metal in metals:
        if f"{metal}.PIN" not in numbers or f"{metal}.LABEL" not in numbers:
            continue
        pin_index = layout.find_layer(*numbers[f"{metal}.PIN"])
        label_index = layout.find_layer(*numbers[f"{metal}.LABEL"])
        if pin_index is None or label_index is None:
            continue
        boxes = [shape.bbox() for shape in cell.shapes(pin_index).each() if not shape.is_text()]
        for shape in cell.shapes(label_index).each():
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            found = [box for box in boxes if box.contains(db.Point(point.x, point.y))]
            if not found:
                sys.exit(f"pins: label {shape.text.string} on {metal} lies on no pin shape")
            layers = gds.setdefault(shape.text.string, {})
            region = layers.setdefault(metal, db.Region())
            for box in found:
                region.insert(box)

    # Supply pins are labelled once per net, so their shapes are found by
    # connectivity on the layers that the abstract gives them. A layer that
    # has no pin shapes in the GDS (M8) is compared with its drawn shapes.
    supply_layers = sorted({layer for pin in abstract.values() if pin["use"] in ("POWER", "GROUND")
                            for layer in pin["layers"]}, key=lambda name: int(name[1:]))
    if supply_layers:
        extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        drawn = {}
        pins = {}
        for metal in supply_layers:
            drawn[metal] = extractor.make_layer(layout.find_layer(*numbers[metal]), metal)
            extractor.connect(drawn[metal])
            if f"{metal}.PIN" in numbers and layout.find_layer(*numbers[f"{metal}.PIN"]) is not None:
                pins[metal] = extractor.make_layer(layout.find_layer(*numbers[f"{metal}.PIN"]), f"{metal}.pin")
                extractor.connect(drawn[metal], pins[metal])
            if f"{metal}.LABEL" in numbers and layout.find_layer(*numbers[f"{metal}.LABEL"]) is not None:
                labels = extractor.make_text_layer(layout.find_layer(*numbers[f"{metal}.LABEL"]), f"{metal}.label")
                extractor.connect(drawn[metal], labels)
        for lower, upper in zip(supply_layers, supply_layers[1:]):
            via = f"V{lower[1:]}"
            if int(upper[1:]) != int(lower[1:]) + 1 or via not in numbers:
                sys.exit(f"pins: supply layers {lower} and {upper} are not joined by one via layer")
            cut = extractor.make_layer(layout.find_layer(*numbers[via]), via)
            extractor.connect(cut)
            extractor.connect(drawn[lower], cut)
            extractor.connect(cut, drawn[upper])
        extractor.extract_netlist()
        circuit = extractor.netlist().circuit_by_name(cell_name)
        for name, pin in abstract.items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            net = circuit.net_by_name(name) if circuit else None
            if net is None:
                gds.pop(name, None)
                continue
            layers = {}
            for metal in supply_layers:
                source = pins[metal] if metal in pins else drawn[metal]
                region = extractor.shapes_of_net(net, source, True).merged()
                if region.is_empty() and metal in pins:
                    region = extractor.shapes_of_net(net, drawn[metal], True).merged()
                if not region.is_empty():
                    layers[metal] = region
            gds[name] = layers

    # comparison
    differences = []
    for name in sorted(set(abstract) - set(gds)):
        differences.append(f"{name}: in the LEF, not in the GDS")
    for name in sorted(set(gds) - set(abstract)):
        differences.append(f"{name}: in the GDS, not in the LEF")
    grain = round(TOLERANCE / dbu)
    compared = 0
    for name in sorted(set(abstract) & set(gds)):
        lef_layers = {layer: lef_region(boxes, dbu) for layer, boxes in abstract[name]["layers"].items()}
        gds_layers = gds[name]
        for layer in sorted(set(lef_layers) | set(gds_layers)):
            if layer not in gds_layers:
                differences.append(f"{name}: shapes on {layer} in the LEF, none in the GDS")
                continue
            if layer not in lef_layers:
                differences.append(f"{name}: shapes on {layer} in the GDS, none in the LEF")
                continue
            apart = (lef_layers[layer] ^ gds_layers[layer]).sized(-(grain // 2))
            if not apart.is_empty():
                box = apart.bbox()
                differences.append(
                    f"{name}: {layer} shapes differ by more than {TOLERANCE} um near "
                    f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f}) um, "
                    f"LEF {lef_layers[layer].bbox().to_dtype(dbu)}, GDS {gds_layers[layer].bbox().to_dtype(dbu)}")
        compared += 1

    if differences:
        for line in differences[:20]:
            print(f"pins: {line}")
        sys.exit(f"pins: FAIL, {len(differences)} difference{'' if len(differences) == 1 else 's'} between the LEF and {gds_path}")
    supplies = sum(1 for pin in abstract.values() if pin["use"] in ("POWER", "GROUND"))
    print(f"pins: {compared} pins of the LEF match the GDS within {TOLERANCE} um by name, layer and shape, "
          f"{compared - supplies} signal pins by their labelled pin shapes and {supplies} supply pins "
          f"on {' and '.join(supply_layers)} by connectivity")


if __name__ == "__main__":
    main()
