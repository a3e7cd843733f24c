"""Check that every pin of a LEF abstract equals the reference abstract's, shape for shape."""
import argparse
import collections
import sys


class LefError(Exception):
    pass


def read_pins(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")

    units = None
    macro = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(lines, 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]

        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue

        if pin is None:
            if keyword == "DATABASE" and len(words) >= 3:
                units = int(words[2])
            elif keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "PIN" and macro is not None:
                pin = {"name": words[1], "DIRECTION": None, "USE": None, "shapes": [], "other": []}
                layer = None
            elif keyword == "OBS":
                in_obstruction = True
            continue

        # Inside a pin
        if keyword == "END":
            if len(words) == 1:
                layer = None
                continue
            if words[1] != pin["name"]:
                raise LefError(f"{path}:{number}: END {words[1]} inside pin {pin['name']}")
            if pin["name"] in pins:
                raise LefError(f"{path}:{number}: pin {pin['name']} given twice")
            pins[pin["name"]] = pin
            pin = None
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword] = " ".join(word for word in words[1:] if word != ";")
        elif keyword == "PORT":
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{path}:{number}: {keyword} before any LAYER in pin {pin['name']}")
            if units is None:
                raise LefError(f"{path}:{number}: no DATABASE MICRONS before the first shape")
            values = [word for word in words[1:] if word != ";"]
            mask = ""
            if values and values[0] == "MASK":
                mask = f"MASK {values[1]} "
                values = values[2:]
            try:
                coordinates = [round(float(value) * units) for value in values]
            except ValueError:
                raise LefError(f"{path}:{number}: unread {keyword}: {raw.strip()}")
            if keyword == "RECT":
                if len(coordinates) != 4:
                    raise LefError(f"{path}:{number}: RECT with {len(coordinates)} numbers")
                x1, y1, x2, y2 = coordinates
                coordinates = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            pin["shapes"].append((layer, f"{mask}{keyword}", tuple(coordinates)))
        else:
            # Anything else in a pin (SHAPE, VIA, antenna figures) must match word for word
            pin["other"].append(" ".join(words))

    if pin is not None:
        raise LefError(f"{path}: the file ends inside pin {pin['name']}")
    if macro is None or not pins:
        raise LefError(f"{path}: no macro with pins")
    return macro, units, pins


def shape_text(shape, units):
    layer, kind, coordinates = shape
    return f"{layer} {kind} " + " ".join(f"{value / units:g}" for value in coordinates)


def compare(reference, candidate, reference_units, candidate_units):
    differences = []
    for name in sorted(set(reference) - set(candidate)):
        differences.append(f"{name}: missing")
    for name in sorted(set(candidate) - set(reference)):
        differences.append(f"{name}: not in the reference")

    # Shapes are compared in micrometres scaled to the finer of the two grids
    scale = max(reference_units, candidate_units)
    for name in sorted(set(reference) & set(candidate)):
        old, new = reference[name], candidate[name]
        for field in ("DIRECTION", "USE"):
            if old[field] != new[field]:
                differences.append(f"{name}: {field} {new[field]}, reference {old[field]}")

        def scaled(pin, units):
            return collections.Counter(
                (layer, kind, tuple(value * scale // units for value in coordinates))
                for layer, kind, coordinates in pin["shapes"])

        old_shapes, new_shapes = scaled(old, reference_units), scaled(new, candidate_units)
        for shape in sorted((old_shapes - new_shapes).elements()):
            differences.append(f"{name}: reference shape {shape_text(shape, scale)} is missing")
        for shape in sorted((new_shapes - old_shapes).elements()):
            differences.append(f"{name}: shape {shape_text(shape, scale)} is not in the reference")
        if sorted(old["other"]) != sorted(new["other"]):
            differences.append(f"{name}: other statements {sorted(new['other'])}, reference {sorted(old['other'])}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF whose pins are the contract")
    parser.add_argument("candidate", help="LEF to check")
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    arguments = parser.parse_args()

    try:
        reference_macro, reference_units, reference = read_pins(arguments.reference)
        candidate_macro, candidate_units, candidate = read_pins(arguments.candidate)
    except LefError as error:
        print(f"FAIL abstract pins: {error}")
        return 1

    differences = []
    if reference_macro != candidate_macro:
        differences.append(f"macro {candidate_macro}, reference {reference_macro}")
    differences += compare(reference, candidate, reference_units, candidate_units)

    shapes = sum(len(pin["shapes"]) for pin in candidate.values())
    if differences:
        pins = len({line.split(":")[0] for line in differences})
        for line in differences[:arguments.show]:
            print(f"  {line}")
        print(f"FAIL abstract pins: {len(differences)} differences in {pins} pin{'s' if pins != 1 else ''} of {arguments.candidate} "
              f"against {arguments.reference}")
        return 1
    print(f"PASS abstract pins: all {len(candidate)} pins of {arguments.candidate} ({shapes} shapes) "
          f"equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
