#!/usr/bin/env python3
# ===========================================================================
# lef_compare.py : drop-in comparison of two LEF abstracts of the block
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Statements that the chip's tools read as the block's interface. Antenna
# figures and obstructions follow the routing: their changes are notes. Any
# other statement stops the comparison, so that nothing goes unread.
HEADER_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS")
MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")


def fail(message):
    sys.exit("lef compare: " + message)


def normal(word):
    """A number in one spelling (0, 0.0 and 0.000 alike), other words as they are."""
    try:
        return format(Decimal(word).normalize(), "f")
    except InvalidOperation:
        return word


# Reader
def parse(words, path, closer):
    """Statements (lists of words) and blocks (keyword, name, items) up to END
    closer: MACRO and PIN close with their name, PORT and OBS with END alone."""
    items = []
    while True:
        if not words:
            fail(f"{path}: file ends before END {closer or ''}")
        word = words.pop()
        if word == "END":
            if closer and (not words or words.pop() != closer):
                fail(f"{path}: END of {closer} missing or under another name")
            return items
        if word in ("MACRO", "PIN") and words:
            items.append((word, name := words.pop(), parse(words, path, name)))
        elif word in ("PORT", "OBS", "UNITS"):
            items.append((word, None, parse(words, path, "UNITS" if word == "UNITS" else None)))
        else:
            statement = [word]
            while words and words[-1] != ";":
                statement.append(words.pop())
            if not words:
                fail(f"{path}: statement {word} has no ';'")
            items.append(statement)
            words.pop()


def shapes_of(items, path, block):
    """(layer, RECT or POLYGON, coordinates in um) of a PORT or OBS"""
    shapes, layer = [], None
    for item in items:
        if isinstance(item, list) and item[0] == "LAYER":
            layer = " ".join(item[1:])
            continue
        try:
            kind, coordinates = item[0], tuple(Decimal(value) for value in item[1:])
        except (InvalidOperation, TypeError):
            fail(f"{path}: no coordinates in {item[0]} of {block}")
        if layer and (kind == "RECT" and len(coordinates) == 4
                      or kind == "POLYGON" and len(coordinates) >= 6 and len(coordinates) % 2 == 0):
            shapes.append((layer, kind, coordinates))
        else:
            fail(f"{path}: unexpected or malformed {kind} in {block}")
    return shapes


def read_lef(path):
    """Header, the one macro's statements, its pins in file order and OBS"""
    try:
        text = re.sub(r"#.*", "", open(path).read())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    words = re.findall(r'"[^"]*"|;|[^\s;]+', text)[::-1]
    items = parse(words, path, "LIBRARY")
    lef = {"header": {}, "macro": {}, "pins": {}, "obs": []}
    macros = [item for item in items if item[0] == "MACRO"]
    if len(macros) != 1 or words:
        fail(f"{path}: {len(macros)} MACRO blocks, or text after END LIBRARY")
    for item in items:
        if item[0] == "UNITS":
            lef["header"]["UNITS"] = " ".join(" ".join(statement) for statement in item[2])
        elif item[0] in HEADER_KEYS:
            lef["header"][item[0]] = " ".join(item[1:])
        elif item[0] != "MACRO":
            fail(f"{path}: unexpected statement {item[0]} at the top level")
    lef["name"] = macros[0][1]
    for item in macros[0][2]:
        if item[0] == "PIN" and item[1] not in lef["pins"]:
            pin = lef["pins"][item[1]] = {"keys": {}, "antenna": [], "ports": []}
            for statement in item[2]:
                if statement[0] == "PORT":
                    pin["ports"].append(sorted(shapes_of(statement[2], path, f"PIN {item[1]}")))
                elif statement[0] in PIN_KEYS:
                    pin["keys"][statement[0]] = " ".join(statement[1:])
                elif statement[0].startswith("ANTENNA"):
                    pin["antenna"].append(" ".join(statement))
                else:
                    fail(f"{path}: unexpected statement {statement[0]} in PIN {item[1]}")
        elif item[0] == "OBS":
            lef["obs"] += shapes_of(item[2], path, "OBS")
        elif item[0] in MACRO_KEYS and isinstance(item, list):
            lef["macro"][item[0]] = " ".join(normal(word) for word in item[1:])
        else:
            fail(f"{path}: unexpected or repeated {item[0]} {item[1]} in MACRO {lef['name']}")
    if not lef["pins"]:
        fail(f"{path}: no pins in MACRO {lef['name']}")
    return lef


# Comparison
def outside(shapes, lef, path):
    """Shapes with a point outside the macro's box, which starts at -ORIGIN"""
    if len(size := lef["macro"].get("SIZE", "").split()) != 3 or size[1] != "BY":
        fail(f"{path}: no SIZE w BY h")
    x0, y0 = (-Decimal(v) for v in lef["macro"].get("ORIGIN", "0 0").split())
    x1, y1 = x0 + Decimal(size[0]), y0 + Decimal(size[2])
    return [s for s in shapes
            if any(not (x0 <= x <= x1 and y0 <= y <= y1) for x, y in zip(s[2][0::2], s[2][1::2]))]


def text_of(shape):
    return f"{shape[0]} {shape[1]} " + " ".join(normal(str(value)) for value in shape[2])


def differences(label, ref, new):
    """Shapes that only one side has, counted as a multiset."""
    ref, new = Counter(ref), Counter(new)
    return [f"{label} only in reference: {text_of(s)}" for s in sorted((ref - new).elements())] + \
           [f"{label} only in new:       {text_of(s)}" for s in sorted((new - ref).elements())]


def changed(label, ref, new, keys):
    return [f"{label} {key}: {ref.get(key)} -> {new.get(key)}" for key in keys if ref.get(key) != new.get(key)]


def compare(ref, new, paths):
    fails, notes = changed("header", ref["header"], new["header"], HEADER_KEYS), []
    fails += changed("MACRO", ref, new, ["name"]) + changed("MACRO", ref["macro"], new["macro"], MACRO_KEYS)

    # Pin names and their order in the file
    fails += [f"pin {name}: missing in the new LEF" for name in ref["pins"] if name not in new["pins"]]
    fails += [f"pin {name}: not in the reference LEF" for name in new["pins"] if name not in ref["pins"]]
    common = [name for name in ref["pins"] if name in new["pins"]]
    order = [name for name in new["pins"] if name in ref["pins"]]
    fails += [f"pin order: position {position + 1} holds {a} in the reference, {b} in the new LEF"
              for position, (a, b) in enumerate(zip(common, order)) if a != b][:1]

    # Each pin's statements and port shapes, exactly
    for name in common:
        pin_ref, pin_new = ref["pins"][name], new["pins"][name]
        fails += changed(f"pin {name}", pin_ref["keys"], pin_new["keys"], PIN_KEYS)
        if sorted(pin_ref["ports"]) != sorted(pin_new["ports"]):
            fails.append(f"pin {name}: PORT shapes differ ({len(pin_ref['ports'])} -> {len(pin_new['ports'])} ports)")
            fails += differences(f"pin {name}:  ", sum(pin_ref["ports"], []), sum(pin_new["ports"], []))
        if pin_ref["antenna"] != pin_new["antenna"]:
            notes.append(f"pin {name}: antenna statements differ")

    # No shape of either side may reach outside its SIZE
    for lef, path in zip((ref, new), paths):
        for name, pin in lef["pins"].items():
            fails += [f"{path}: pin {name} outside the SIZE: {text_of(s)}"
                      for s in outside(sum(pin["ports"], []), lef, path)]
        fails += [f"{path}: OBS outside the SIZE: {text_of(s)}" for s in outside(lef["obs"], lef, path)]
    return fails, notes + differences("OBS", ref["obs"], new["obs"]), len(common)


def main():
    parser = argparse.ArgumentParser(description="compare two LEF abstracts of one block")
    for option in ("--ref", "--new", "--report"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    ref, new = read_lef(args.ref), read_lef(args.new)
    fails, notes, compared = compare(ref, new, (args.ref, args.new))
    lines = [f"reference: {args.ref}", f"new:       {args.new}",
             f"MACRO {ref['name']} SIZE {ref['macro'].get('SIZE')} -> {new['macro'].get('SIZE')}",
             f"pins {len(ref['pins'])} -> {len(new['pins'])}, {compared} compared shape by shape; "
             f"OBS shapes {len(ref['obs'])} -> {len(new['obs'])}", ""]
    lines += ["FAIL " + line for line in fails] + ["NOTE " + line for line in notes] + [""]
    lines.append(f"lef compare: {'FAIL' if fails else 'PASS'} ({len(fails)} failing differences, {len(notes)} notes)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # The terminal gets all but the OBS shapes, which the report holds
    print("\n".join(line for line in lines if not line.startswith("NOTE OBS")) + f"\nreport: {args.report}")
    sys.exit(1 if fails else 0)


if __name__ == "__main__":
    main()
