"""Compare two abstract views of lugworm: outline, and every pin's direction, use, layers and shapes.

Antenna figures and obstructions follow the routing inside the block and are not compared.
Exits 1 on any difference and 2 on a file that cannot be read or holds a line that this script does not know.
"""

import argparse
import sys


class ParseError(Exception):
    pass


# Statements inside a pin that carry no shape
PIN_SKIPPED = ("ANTENNA",)


def read_abstract(path):
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    lines = [line for line in lines if line]

    macro = None
    size = None
    origin = None
    pins = {}
    index = 0
    while index < len(lines):
        words = lines[index].rstrip(";").split()
        index += 1
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (words[1], words[3])
        elif words[0] == "ORIGIN" and macro:
            origin = (words[1], words[2])
        elif words[0] == "PIN" and macro:
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while True:
                if index >= len(lines):
                    raise ParseError(f"{path}: pin {name} has no end")
                words = lines[index].rstrip(";").split()
                index += 1
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    break
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "SHAPE":
                    pin["shape"] = words[1]
                elif words[0].startswith(PIN_SKIPPED):
                    continue
                elif words[0] in ("PORT", "END"):
                    continue
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise ParseError(f"{path}: pin {name} has a shape outside a layer")
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                else:
                    raise ParseError(f"{path}: pin {name}: unknown line '{' '.join(words)}'")
            pin["shapes"].sort()
            if name in pins:
                raise ParseError(f"{path}: pin {name} twice")
            pins[name] = pin
        elif words[0] == "OBS":
            while index < len(lines) and lines[index].split()[0] != "END":
                index += 1
            index += 1
    if macro is None or size is None:
        raise ParseError(f"{path}: no macro with a size")
    if not pins:
        raise ParseError(f"{path}: no pins")
    return {"macro": macro, "size": size, "origin": origin, "pins": pins}


def compare(reference, built):
    differences = []
    for key in ("macro", "size", "origin"):
        if reference[key] != built[key]:
            differences.append(f"{key}: {reference[key]} against {built[key]}")
    for name in sorted(set(reference["pins"]) | set(built["pins"])):
        if name not in built["pins"]:
            differences.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: added")
            continue
        for key in ("direction", "use", "shape", "shapes"):
            old = reference["pins"][name].get(key)
            new = built["pins"][name].get(key)
            if old != new:
                differences.append(f"pin {name} {key}: {old} against {new}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("built")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        built = read_abstract(arguments.built)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"FAIL abstract comparison: {error}")
        return 2

    differences = compare(reference, built)
    shapes = sum(len(pin["shapes"]) for pin in built["pins"].values())
    for line in differences:
        print(f"differs: {line}")
    if differences:
        print(f"FAIL abstract comparison: {len(differences)} differences against {arguments.reference}")
        return 1
    width, height = built["size"]
    print(f"PASS abstract comparison: outline {width} x {height} um, {len(built['pins'])} pins with {shapes} shapes "
          f"equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
