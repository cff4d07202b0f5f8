# ============================================================================
# pin_check.py : outline and pins against a committed manifest
# ============================================================================

import argparse
import collections
import decimal
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", help="abstract of the level, for a hardened block")
parser.add_argument("--manifest", required=True)
parser.add_argument("--write", action="store_true", help="write the manifest instead of checking")
parser.add_argument("--source", default="", help="layout named in the written manifest's first line")
parser.add_argument("--inputs", default="", help="inputs named in the written manifest's second line")
args = parser.parse_args()


class Unreadable(Exception):
    pass


def fail(text):
    print(f"PIN CHECK FAIL {args.level}: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
# Both formats end statements with a semicolon. Parentheses are split off so
# that points read the same however they are spaced.
def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        raise Unreadable(f"statement without its semicolon: {' '.join(current[:6])}")


def points(words, start, label):
    """Points ( x y ) from words[start:], '*' repeating the last value."""
    values = []
    index  = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"{label}: unreadable point")
        point = []
        for axis, word in enumerate(words[index + 1:index + 3]):
            if word == "*" and values:
                point.append(values[-1][axis])
            elif re.fullmatch(r"-?\d+", word):
                point.append(int(word))
            else:
                raise Unreadable(f"{label}: unreadable coordinate {word}")
        values.append(point)
        index += 4
    if not values:
        raise Unreadable(f"{label}: no point")
    return values, index


def flat(values):
    return " ".join(str(number) for point in values for number in point)


# ----------------------------------------------------------------------------
# DEF: design, units, die area and the PINS section
# ----------------------------------------------------------------------------
PIN_STATUS = ("FIXED", "PLACED", "COVER")


def def_pin(words, facts):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"pin statement without a name: {' '.join(words[:6])}")
    name  = words[1]
    label = f"pin {name}"
    attributes = {"net": "-", "special": "no", "direction": "-", "use": "-"}
    port  = 0
    index = 2
    shapes = 0

    def new_port():
        nonlocal port
        port += 1
        facts.append((f"def pin {name} port {port}", "begin"))

    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise Unreadable(f"{label}: unparsed word {words[index]}")
        keyword = words[index + 1]
        index  += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            attributes[keyword.lower()] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            attributes["special"] = "yes"
        elif keyword == "PORT":
            new_port()
        elif keyword in ("LAYER", "POLYGON"):
            if port == 0:
                new_port()
            layer = words[index]
            index += 1
            rules = []
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rules += [words[index].lower(), words[index + 1]]
                index += 2
            values, index = points(words, index, label)
            kind = "rect" if keyword == "LAYER" else "polygon"
            if kind == "rect" and len(values) != 2:
                raise Unreadable(f"{label}: a rectangle needs two points")
            facts.append((f"def pin {name} port {port} layer {layer}",
                          " ".join([kind, flat(values)] + rules)))
            shapes += 1
        elif keyword == "VIA":
            if port == 0:
                new_port()
            via = words[index]
            index += 1
            rules = []
            if index < len(words) and words[index] == "MASK":
                rules = ["mask", words[index + 1]]
                index += 2
            values, index = points(words, index, label)
            facts.append((f"def pin {name} port {port} via {via}", " ".join([flat(values)] + rules)))
            shapes += 1
        elif keyword in PIN_STATUS:
            if port == 0:
                new_port()
            values, index = points(words, index, label)
            if len(values) != 1 or index >= len(words):
                raise Unreadable(f"{label}: unreadable placement")
            facts.append((f"def pin {name} port {port} place", f"{keyword} {flat(values)} {words[index]}"))
            index += 1
        else:
            raise Unreadable(f"{label}: unparsed keyword {keyword}")
    if attributes["net"] == "-":
        raise Unreadable(f"{label}: no net")
    if shapes == 0:
        raise Unreadable(f"{label}: no shape")
    facts.append((f"def pin {name}", " ".join(f"{key} {value}" for key, value in attributes.items())))
    return name


def read_def(path):
    facts   = []
    header  = {}
    section = None
    pins    = []
    declared = None
    body    = []
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            if section == "PINS":
                if line.startswith("END PINS"):
                    section = "done"
                    break
                body.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                if len(words) < 3 or not words[1].isdigit():
                    raise Unreadable(f"{path}: unreadable PINS line")
                declared = int(words[1])
                section  = "PINS"
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA") and words[0] not in header:
                header[words[0]] = line

    if "DESIGN" not in header or len(header["DESIGN"].split()) < 2:
        raise Unreadable(f"{path}: no DESIGN")
    units = header.get("UNITS", "").split()
    if len(units) < 4 or units[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if "DIEAREA" not in header:
        raise Unreadable(f"{path}: no DIEAREA")
    die_words = tokens(header["DIEAREA"])
    die, _ = points(die_words, 1, "DIEAREA")
    if declared is None:
        raise Unreadable(f"{path}: no PINS section")
    if section != "done":
        raise Unreadable(f"{path}: PINS section without END PINS")

    facts.append(("def design", header["DESIGN"].split()[1]))
    facts.append(("def units", units[3]))
    facts.append(("def diearea", flat(die)))
    for words in statements(tokens("".join(body))):
        pins.append(def_pin(words, facts))
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    if len(set(pins)) != len(pins):
        raise Unreadable(f"{path}: a pin name appears twice")
    facts.append(("def pins", str(len(pins))))
    return facts


# ----------------------------------------------------------------------------
# LEF: the macro's SIZE and PIN sections
# ----------------------------------------------------------------------------
# Sizes are in microns as written; numbers are normalized so that 83.430
# and 83.43 compare equal.
def micron(word, label):
    try:
        return format(decimal.Decimal(word).normalize(), "f")
    except decimal.InvalidOperation:
        raise Unreadable(f"{label}: unreadable number {word}")


def read_lef(path, macro_name):
    try:
        with open(path) as stream:
            text = re.sub(r"#[^\n]*", "", stream.read())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    lines = [line.split() for line in text.splitlines()]
    lines = [words for words in lines if words]
    facts = []
    size  = None
    pins  = []
    found = False
    index = 0
    while index < len(lines):
        words = lines[index]
        if words[0] == "MACRO" and len(words) > 1 and words[1] == macro_name:
            found = True
            index += 1
            break
        index += 1
    if not found:
        raise Unreadable(f"{path}: no MACRO {macro_name}")

    while index < len(lines):
        words = lines[index]
        if words[0] == "END" and len(words) > 1 and words[1] == macro_name:
            break
        if words[0] == "SIZE":
            if len(words) < 5 or words[2] != "BY":
                raise Unreadable(f"{path}: unreadable SIZE")
            size = f"{micron(words[1], 'SIZE')} {micron(words[3], 'SIZE')}"
        elif words[0] == "PIN" and len(words) > 1:
            index = lef_pin(lines, index, path, facts)
            pins.append(lines[index][1])
        index += 1
    else:
        raise Unreadable(f"{path}: MACRO {macro_name} without its END")

    if size is None:
        raise Unreadable(f"{path}: no SIZE in MACRO {macro_name}")
    if not pins:
        raise Unreadable(f"{path}: no PIN in MACRO {macro_name}")
    facts.append((f"lef macro {macro_name} size", size))
    facts.append(("lef pins", str(len(pins))))
    return facts


def lef_pin(lines, index, path, facts):
    """Reads the PIN section at lines[index]; returns the index of its END."""
    name  = lines[index][1]
    label = f"{path}: PIN {name}"
    attributes = {"direction": "-", "use": "-", "shape": "-"}
    port  = 0
    layer = None
    shapes = 0
    index += 1
    while index < len(lines):
        words = lines[index]
        keyword = words[0]
        if keyword == "END" and len(words) > 1 and words[1] == name:
            break
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            attributes[keyword.lower()] = words[1]
        elif keyword == "PORT":
            port += 1
            layer = None
            facts.append((f"lef pin {name} port {port}", "begin"))
        elif keyword == "END" and len(words) == 1:
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if port == 0 or layer is None:
                raise Unreadable(f"{label}: {keyword} outside a PORT LAYER")
            numbers = [micron(word, label) for word in words[1:] if word != ";"]
            if keyword == "RECT" and len(numbers) != 4:
                raise Unreadable(f"{label}: a RECT needs four numbers")
            facts.append((f"lef pin {name} port {port} layer {layer}",
                          f"{keyword.lower()} {' '.join(numbers)}"))
            shapes += 1
        elif keyword == "MACRO" or keyword == "PIN":
            raise Unreadable(f"{label}: no END {name}")
        else:
            raise Unreadable(f"{label}: unparsed line {' '.join(words)}")
        index += 1
    else:
        raise Unreadable(f"{label}: no END {name}")
    if shapes == 0:
        raise Unreadable(f"{label}: no shape")
    facts.append((f"lef pin {name}", " ".join(f"{key} {value}" for key, value in attributes.items())))
    return index


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# One fact a line, key and value parted by a tab. A key may hold several
# values, such as the rectangles of one pin on one layer.
def read_manifest(path):
    facts = []
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                if not line or line.startswith("#"):
                    continue
                if line.count("\t") != 1:
                    raise Unreadable(f"{path}: unparsed line {number}")
                facts.append(tuple(line.split("\t")))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not facts:
        raise Unreadable(f"{path}: no facts")
    return facts


def compare(expected, found):
    wanted = collections.defaultdict(collections.Counter)
    built  = collections.defaultdict(collections.Counter)
    for key, value in expected:
        wanted[key][value] += 1
    for key, value in found:
        built[key][value] += 1
    differences = []
    for key in sorted(set(wanted) | set(built)):
        missing = sorted((wanted[key] - built[key]).elements())
        extra   = sorted((built[key] - wanted[key]).elements())
        if len(missing) == 1 and len(extra) == 1:
            differences.append(f"{key}: {extra[0]}, expected {missing[0]}")
            continue
        differences += [f"{key}: missing {value}" for value in missing]
        differences += [f"{key}: unexpected {value}" for value in extra]
    return differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
try:
    facts = read_def(args.def_file)
    if args.lef:
        facts += read_lef(args.lef, args.level)
    if args.write:
        lines = [f"# Generated by scripts/pin_check.py --write from {args.source or args.def_file}"]
        if args.inputs:
            lines.append(f"# {args.inputs}")
        lines += sorted(f"{key}\t{value}" for key, value in facts)
        with open(args.manifest, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"PIN CHECK WRITE {args.level}: {len(facts)} facts to {args.manifest}")
        sys.exit(0)
    expected = read_manifest(args.manifest)
    if any(key.startswith("lef ") for key, _ in expected) and not args.lef:
        raise Unreadable(f"{args.manifest} holds the abstract's pins, and no --lef was given")
except Unreadable as error:
    fail(str(error))
except IndexError:
    fail("a statement ends before its values")

differences = compare(expected, facts)
for difference in differences:
    print(f"difference: {difference}")
if differences:
    print(f"PIN CHECK FAIL {args.level}: {len(differences)} differences")
    sys.exit(1)
print(f"PIN CHECK PASS {args.level}")
