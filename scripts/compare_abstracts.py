#!/usr/bin/env python3
"""Holds the LEF abstract of a new release to the outline, pins and pin shapes of the one it replaces."""

import re
import sys
from collections import Counter
from decimal import Decimal

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class LefError(Exception):
    pass


def canonical(word):
    if not NUMBER.fullmatch(word):
        return word
    value = Decimal(word)
    return "0" if value == 0 else f"{value.normalize():f}"


class Reader:
    def __init__(self, text):
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            self.words += [(number, word) for word in line.split("#")[0].replace(";", " ; ").split()]
        self.position = 0

    def done(self):
        return self.position == len(self.words)

    def next(self):
        if self.done():
            raise LefError("file ends inside a statement or block")
        self.line, word = self.words[self.position]
        self.position += 1
        return word

    def rest(self):
        words = []
        while (word := self.next()) != ";":
            words.append(canonical(word))
        return words

    def skip_block(self, name):
        previous = None
        while (word := self.next()) != name or previous != "END":
            previous = word

    def fail(self, text):
        raise LefError(f"line {self.line}: {text}")


def read_shape(reader, keyword):
    words = reader.rest()
    mask = words[:2] if words[:1] == ["MASK"] else []
    values = words[len(mask):]
    numbers = values[:2] if keyword == "VIA" else values
    if keyword in ("RECT", "VIA"):
        counted = len(values) == {"RECT": 4, "VIA": 3}[keyword]
    else:
        counted = len(values) % 2 == 0 and len(values) >= (2 if keyword == "PATH" else 6)
    if not counted or not all(NUMBER.fullmatch(value) for value in numbers):
        reader.fail(f"{keyword} {' '.join(words)} is not read")

    # A rectangle may be given by either pair of opposite corners
    if keyword == "RECT":
        xs = sorted(values[0::2], key=Decimal)
        ys = sorted(values[1::2], key=Decimal)
        values = [xs[0], ys[0], xs[1], ys[1]]
    return " ".join([keyword] + mask + values)


def read_port(reader):
    items = []
    layer = None
    while (keyword := reader.next()) != "END":
        if keyword == "LAYER":
            layer = " ".join(reader.rest())
        elif keyword == "WIDTH":
            layer = f"{layer.split(' WIDTH')[0]} WIDTH {' '.join(reader.rest())}"
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and keyword != "VIA":
                reader.fail(f"{keyword} before any LAYER")
            shape = read_shape(reader, keyword)
            items.append(shape if keyword == "VIA" else f"{layer} {shape}")
        elif keyword == "CLASS":
            items.append("CLASS " + " ".join(reader.rest()))
        else:
            reader.fail(f"PORT statement {keyword} is not read")
    return tuple(sorted(items))


def read_pin(reader, name):
    pin = {"attributes": {}, "ports": []}
    while (keyword := reader.next()) != "END":
        if keyword == "PORT":
            pin["ports"].append(read_port(reader))
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            pin["attributes"].setdefault(keyword, []).append(" ".join(reader.rest()))
        else:
            reader.fail(f"PIN statement {keyword} is not read")
    if reader.next() != name:
        reader.fail(f"END of PIN {name} names another pin")
    pin["ports"].sort()
    return pin


def read_macro(reader, name):
    macro = {"name": name, "attributes": {"ORIGIN": ["0 0"]}, "pins": {}, "obstruction_layers": 0}
    while (keyword := reader.next()) != "END":
        if keyword == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                reader.fail(f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            while (word := reader.next()) != "END":
                macro["obstruction_layers"] += word == "LAYER"
        elif keyword in MACRO_STATEMENTS:
            words = reader.rest()
            if keyword == "SYMMETRY":
                words = sorted(words)
            if keyword == "ORIGIN":
                macro["attributes"]["ORIGIN"] = []
            macro["attributes"].setdefault(keyword, []).append(" ".join(words))
        else:
            reader.fail(f"MACRO statement {keyword} is not read")
    if reader.next() != name:
        reader.fail(f"END of MACRO {name} names another macro")
    if "SIZE" not in macro["attributes"]:
        raise LefError(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    with open(path, encoding="ascii") as file:
        reader = Reader(file.read())
    macros = []
    while not reader.done():
        keyword = reader.next()
        if keyword == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif keyword in PLAIN_BLOCKS:
            reader.skip_block(keyword)
        elif keyword in NAMED_BLOCKS:
            reader.skip_block(reader.next())
        elif keyword == "BEGINEXT":
            while reader.next() != "ENDEXT":
                pass
        elif keyword == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END outside a block")
            break
        else:
            reader.rest()
    if len(macros) != 1:
        raise LefError(f"holds {len(macros)} MACROs, one expected")
    return macros[0]


def shapes(pin):
    return Counter(item for port in pin["ports"] for item in port)


def listed(items, limit=3):
    items = sorted(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return "; ".join(items[:limit]) + more


def pin_changes(reference, candidate):
    changes = []
    for keyword in sorted(set(reference["attributes"]) | set(candidate["attributes"])):
        before = reference["attributes"].get(keyword, ["none"])
        after = candidate["attributes"].get(keyword, ["none"])
        if before != after:
            changes.append(f"{keyword} {', '.join(before)} became {', '.join(after)}")
    if reference["ports"] != candidate["ports"]:
        lost = shapes(reference) - shapes(candidate)
        added = shapes(candidate) - shapes(reference)
        if lost or added:
            changes.append(f"reference only {listed(lost) or 'nothing'}, "
                           f"candidate only {listed(added) or 'nothing'}")
        else:
            changes.append(f"same shapes in {len(reference['ports'])} PORTs against {len(candidate['ports'])}")
    return changes


def summary(pin):
    layers = sorted({item.split()[0] for item in shapes(pin) if not item.startswith(("CLASS", "VIA"))})
    return f"{sum(shapes(pin).values())} shapes on {', '.join(layers)}"


def main():
    if len(sys.argv) != 3:
        print("usage: compare_abstracts.py REFERENCE.lef CANDIDATE.lef")
        return 2

    macros = []
    for role, path in zip(("reference", "candidate"), sys.argv[1:]):
        try:
            macros.append(read_lef(path))
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"FAIL read {role}: {path}: {error}")
    if len(macros) != 2:
        print("abstract check failed: a LEF could not be read")
        return 2
    reference, candidate = macros
    failures = 0

    def report(passed, item, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")

    # Macro and outline
    identity = [("MACRO", [reference["name"]], [candidate["name"]])]
    for keyword in sorted(MACRO_STATEMENTS - {"SIZE", "ORIGIN"}):
        identity.append((keyword, reference["attributes"].get(keyword, ["none"]),
                         candidate["attributes"].get(keyword, ["none"])))
    changed = [f"{keyword} {', '.join(before)} became {', '.join(after)}"
               for keyword, before, after in identity if before != after]
    report(not changed, "macro", "; ".join(changed) or ", ".join(
        f"{keyword} {', '.join(before)}" for keyword, before, _ in identity if before != ["none"]))
    outline = [(keyword, reference["attributes"][keyword], candidate["attributes"][keyword])
               for keyword in ("SIZE", "ORIGIN")]
    report(all(before == after for _, before, after in outline), "outline", ", ".join(
        f"{keyword} {before[0]}" + ("" if before == after else f" became {after[0]}")
        for keyword, before, after in outline) + " (coordinates compared exactly)")

    # Pin names
    missing = set(reference["pins"]) - set(candidate["pins"])
    extra = set(candidate["pins"]) - set(reference["pins"])
    report(not missing and not extra, "pin set",
           f"{len(reference['pins'])} pins in reference, {len(candidate['pins'])} in candidate"
           + (f", missing {listed(missing, 8)}" if missing else "")
           + (f", extra {listed(extra, 8)}" if extra else ""))

    # Every pin present in both
    common = sorted(set(reference["pins"]) & set(candidate["pins"]))
    differing = 0
    for name in common:
        changes = pin_changes(reference["pins"][name], candidate["pins"][name])
        differing += bool(changes)
        pin = reference["pins"][name]
        use = pin["attributes"].get("USE", [""])[0]
        if changes or use in ("POWER", "GROUND"):
            report(not changes, f"pin {name}", "; ".join(changes) or f"{use}, {summary(pin)}")
    report(not differing, "pins", f"{len(common) - differing} of {len(common)} pins in both have the same "
           "DIRECTION, USE, LAYERs and shapes in every PORT")

    print("SKIP obstructions: OBS not compared, since everything inside the outline may change "
          f"({reference['obstruction_layers']} layers in reference, "
          f"{candidate['obstruction_layers']} in candidate)")
    print(f"abstract check failed on {failures} of the items above" if failures else "abstract check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
