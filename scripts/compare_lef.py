#!/usr/bin/env python3
"""Compares a revised block's abstract with the base's: outline, pins and obstructions must be the
same, or the layout of the level above no longer holds. Exits 1 on a difference and 2 on a line that
it does not read."""
import argparse
import sys

HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS"}
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE")


def statements(path):
    """one statement a line, as the router writes abstracts"""
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield words


def read_macro(path, name):
    outline = {}
    pins = {}
    obstructions = []
    macro = pin = None
    in_port = in_obs = False
    layer = None
    for words in statements(path):
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            elif keyword in HEADER or words == ["END", "UNITS"] or words == ["END", "LIBRARY"]:
                pass
            else:
                raise ValueError(f"{path}: unread statement {' '.join(words)}")
            continue
        if keyword == "END":
            if in_port or in_obs:
                in_port = in_obs = False
                layer = None
            elif pin is not None and words[1:] == [pin]:
                pin = None
            elif words[1:] == [macro]:
                if macro == name:
                    return outline, pins, sorted(obstructions)
                macro = None
            else:
                raise ValueError(f"{path}: unexpected END {' '.join(words[1:])}")
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
        elif keyword == "PORT" and pin is not None:
            in_port = True
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and layer is not None:
            shape = (layer, keyword, tuple(round(float(value), 4) for value in words[1:]))
            (pins[pin]["shapes"] if in_port else obstructions).append(shape)
        elif pin is not None and keyword in PIN_FIELDS:
            pins[pin][keyword] = " ".join(words[1:])
        elif pin is None and keyword in OUTLINE:
            outline[keyword] = " ".join(words[1:])
        else:
            raise ValueError(f"{path}: unread statement {' '.join(words)}")
    raise ValueError(f"{path}: no macro {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("base")
    parser.add_argument("revised")
    args = parser.parse_args()

    try:
        base = read_macro(args.base, args.macro)
        revised = read_macro(args.revised, args.macro)
    except (OSError, ValueError) as error:
        print(f"LEF CHECK FAIL: {error}")
        return 2
    failed = 0

    def report(label, differences):
        nonlocal failed
        print(f"{label:14} {len(differences):5}  {'FAIL' if differences else 'PASS'}")
        for line in differences[:10]:
            print(f"  {line}")
        failed += bool(differences)

    outline = [f"{key}: {base[0].get(key)} against {revised[0].get(key)}" for key in OUTLINE
               if base[0].get(key) != revised[0].get(key)]
    report("outline", outline)

    pins = [f"{name}: only in the base" for name in sorted(set(base[1]) - set(revised[1]))]
    pins += [f"{name}: only in the revision" for name in sorted(set(revised[1]) - set(base[1]))]
    for name in sorted(set(base[1]) & set(revised[1])):
        old, new = base[1][name], revised[1][name]
        for key in PIN_FIELDS:
            if old.get(key) != new.get(key):
                pins.append(f"{name}: {key} {old.get(key)} against {new.get(key)}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            changed = sorted(set(old["shapes"]) ^ set(new["shapes"]))
            pins.append(f"{name}: {len(old['shapes'])} shapes against {len(new['shapes'])}, "
                        f"{len(changed)} not in both, such as {changed[0]}")
    report("pins", pins)

    old_obs, new_obs = set(base[2]), set(revised[2])
    obstructions = [f"only in the base: {shape}" for shape in sorted(old_obs - new_obs)]
    obstructions += [f"only in the revision: {shape}" for shape in sorted(new_obs - old_obs)]
    report("obstructions", obstructions)

    print(f"{len(base[1])} pins and {len(base[2])} obstruction shapes in the base")
    print("LEF CHECK FAIL" if failed else "LEF CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
