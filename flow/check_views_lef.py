# ============================================================================
# check_views_lef.py    Abstract LEF against the block's GDS metal
# ============================================================================
# Run as: klayout -zz -r flow/check_views_lef.py -rd gds=... -rd lef=...

import re
import sys
import time

import pya

GDS_LAYERS = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20),
              "met4": (71, 20), "met5": (72, 20)}
SUPPLY_USES = ("POWER", "GROUND")


class Failure(Exception):
    pass


def read_lef(path, dbu):
    """Pins and obstructions of the one macro in the file, in database units."""
    pins = {}
    obstructions = {}
    size = None
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, layer = words[1], None
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif key == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif key == "OBS":
                in_obs, pin, layer = True, None, None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None:
                    raise Failure(f"{path}:{number}: RECT before a LAYER")
                box = pya.Box(*(round(float(value) / dbu) for value in words[1:5]))
                if pin:
                    pins[pin]["shapes"].append((layer, box))
                elif in_obs:
                    obstructions.setdefault(layer, []).append(box)
                else:
                    raise Failure(f"{path}:{number}: RECT outside a pin or the obstruction")
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key in ("POLYGON", "PATH", "VIA"):
                raise Failure(f"{path}:{number}: {key} is not read by this check")
    if size is None or not pins:
        raise Failure(f"{path}: no macro size or no pins")
    return size, pins, obstructions


def main():
    gds_path = globals().get("gds")
    lef_path = globals().get("lef")
    if not (gds_path and lef_path):
        raise Failure("gds and lef are required")

    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    size, pins, obstructions = read_lef(lef_path, dbu)
    failed = 0

    # Outline
    bbox = top.bbox()
    outline = pya.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    if not outline.contains(bbox.p1) or not outline.contains(bbox.p2):
        print(f"FAIL outline: GDS extent {bbox.to_dtype(dbu)} leaves the LEF size {size[0]} x {size[1]}")
        failed += 1
    else:
        print(f"pass outline: GDS extent {bbox.to_dtype(dbu)} inside the LEF size {size[0]} x {size[1]}")

    # Metal of each layer that neither a pin nor the obstruction covers, read
    # only where the cover has gaps. Uncovered metal that touches a pin of
    # its layer is the pin's own wire inside the keep-out, where no other net
    # can come within spacing.
    for name, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            raise Failure(f"{gds_path} has no {name} ({number}/{datatype})")
        pin_region = pya.Region()
        for pin in pins.values():
            for layer, box in pin["shapes"]:
                if layer == name:
                    pin_region.insert(box)
        gaps = pya.Region(outline) - pin_region - pya.Region(obstructions.get(name, []))
        shapes = pya.RecursiveShapeIterator(layout, top, index, gaps, False)
        loose = (pya.Region(shapes) & gaps).merged()
        own = loose.interacting(pin_region)
        stray = loose - own
        count = stray.count()
        label = "pass" if count == 0 else "FAIL"
        print(f"{label} {name}: {gaps.count()} gaps in the cover, {count} uncovered pieces, "
              f"{own.count()} pin stubs in keep-outs")
        for polygon in list(stray.each())[:5]:
            print(f"  uncovered {name} at {polygon.bbox().to_dtype(dbu)}")
        failed += count > 0

    # Every pin lies on metal of its layer
    empty = []
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if layer not in GDS_LAYERS:
                raise Failure(f"pin {name} is on {layer}, which this check does not know")
            metal = pya.Region(top.begin_shapes_rec_touching(layout.find_layer(*GDS_LAYERS[layer]), box))
            if not (pya.Region(box) - metal).is_empty():
                empty.append(name)
                break
    label = "pass" if not empty else "FAIL"
    print(f"{label} pins: {len(pins) - len(empty)} of {len(pins)} pins lie on metal of their layer")
    for name in empty[:5]:
        print(f"  pin {name} is not covered by metal")
    failed += bool(empty)

    # Supply pins
    supplies = [name for name, pin in pins.items() if pin["use"] in SUPPLY_USES]
    layers = {layer for name in supplies for layer, _ in pins[name]["shapes"]}
    good = len(supplies) == 2 and layers == {"met5"}
    print(f"{'pass' if good else 'FAIL'} supplies: {' '.join(sorted(supplies))} on {' '.join(sorted(layers))}")
    failed += not good
    return failed


start = time.monotonic()
try:
    failures = main()
except Failure as error:
    print(f"check_views_lef: {error}")
    failures = 1
print(f"run time {time.monotonic() - start:.1f} s")
print(f"check_views_lef: {'passed' if failures == 0 else f'{failures} failed'}")
sys.exit(1 if failures else 0)
