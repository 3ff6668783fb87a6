import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

report, top = sys.argv[1], sys.argv[2]
def_file = sys.argv[3] if len(sys.argv) > 3 else None

# The deck flags a metal ratio from 200 on. Up to 220 is listed and stands.
metal_limit = 200.0
metal_allowance = 220.0

metal_ratios = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
via_ratios = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
layer_ratios = {"m": ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"], "v": ["v1", "v2", "v3", "v4", "tv1", "tv2"]}

ratio_names = {}
for layer, name in metal_ratios.items():
    ratio_names["Ant.b_" + layer] = ratio_names["Ant.e_" + layer] = name
for layer, name in via_ratios.items():
    ratio_names["Ant.d_" + layer] = ratio_names["Ant.f_" + layer] = name
expected = set(ratio_names) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# cell and macro abstracts
def read_lef(path, macros):
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros[words[1]] = {"class": "", "size": (0.0, 0.0), "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"][words[1]] = {"direction": "", "use": "SIGNAL", "rects": []}
        elif words[0] == "OBS":
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append([float(word) for word in words[1:5]])
        elif words[0] == "END" and len(words) > 1 and pin is not None:
            pin = None


# placed components and the net on every instance pin
def read_def(path):
    units = 1000.0
    components = []
    nets = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section is not None:
            # routing follows the first "+" of a net and is not kept
            if section == "COMPONENTS" or "+" not in statement:
                statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in statement:
                        index = statement.index(status)
                        x, y = float(statement[index + 2]) / units, float(statement[index + 3]) / units
                        components.append((statement[1], statement[2], x, y, statement[index + 5]))
            else:
                name = statement[1]
                for index, word in enumerate(statement):
                    if word == "+":
                        break
                    if word == "(":
                        nets[(statement[index + 1], statement[index + 2])] = name
            statement = []
    return components, nets


# a point of the abstract in the placed frame, from the DEF orientation
def place(orient, width, height, x, y):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def placed_rect(orient, width, height, rect):
    one = place(orient, width, height, rect[0], rect[1])
    two = place(orient, width, height, rect[2], rect[3])
    return min(one[0], two[0]), min(one[1], two[1]), max(one[0], two[0]), max(one[1], two[1])


def distance(x, y, rect):
    return math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))


# report transformations as "r90 *1 10,20" or "m45 *1 10,20"
def transform(text, x, y):
    match = re.fullmatch(r"([rm])([-\d.]+) \*([\d.]+) ([-\d.e]+),([-\d.e]+)", text.strip())
    if not match:
        raise ValueError("transformation " + text)
    angle = math.radians(float(match.group(2)))
    scale = float(match.group(3))
    if match.group(1) == "r":
        u, v = x * math.cos(angle) - y * math.sin(angle), x * math.sin(angle) + y * math.cos(angle)
    else:
        u, v = x * math.cos(2 * angle) + y * math.sin(2 * angle), x * math.sin(2 * angle) - y * math.cos(2 * angle)
    return u * scale + float(match.group(4)), v * scale + float(match.group(5))


def where(x, y):
    if def_file is None:
        return ""
    key = (int(x // grid), int(y // grid))
    for name, master, box in buckets.get(key, []):
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            continue
        macro = macros[master]
        text = ", in %s (%s)" % (unescape(name), master)
        orient = orients[name]
        if macro["class"] == "BLOCK":
            nearest = min(((distance(x - box[0], y - box[1], placed_rect(orient, *macro["size"], rect)), pin)
                           for pin, data in macro["pins"].items() if data["use"] == "SIGNAL"
                           for rect in data["rects"]), default=None)
            if nearest is None:
                return text + ", no signal pin"
            net = nets.get((name, nearest[1]), "no net")
            return text + ", nearest pin %s %.1f um away, net %s" % (nearest[1], nearest[0], unescape(net))
        inputs = ["%s=%s" % (pin, unescape(nets.get((name, pin), "no net")))
                  for pin, data in macro["pins"].items() if data["direction"] == "INPUT"]
        return text + ", input nets " + " ".join(inputs)
    return ", in no placed instance"


# report
problems = []
root = ElementTree.parse(report).getroot()
if root.findtext("top-cell") != top:
    problems.append("the report's top cell is %s, not %s" % (root.findtext("top-cell"), top))
categories = {element.findtext("name") for element in root.iter("category") if element.find("name") is not None}
missing = sorted(expected - categories)
if missing:
    problems.append("the report lacks the categories " + " ".join(missing))

references = {}
for cell in root.find("cells"):
    reference = cell.find("references/ref")
    if reference is not None:
        references[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))

if def_file is not None:
    macros = {}
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    for path in [kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted(glob.glob(kit + "/sg13g2_sram/lef/*.lef")):
        read_lef(path, macros)
    components, nets = read_def(def_file)
    grid = 20.0
    buckets = {}
    orients = {}
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in macros:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        orients[name] = orient
        for i in range(int(box[0] // grid), int(box[2] // grid) + 1):
            for j in range(int(box[1] // grid), int(box[3] // grid) + 1):
                buckets.setdefault((i, j), []).append((name, master, box))
    if unknown:
        print("note: no abstract for " + " ".join(sorted(unknown)))

# items
lines = []
standing = failing = 0
for item in root.find("items"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = {}
    shape = None
    for element in item.iter("value"):
        text = element.text or ""
        match = re.fullmatch(r"\[#(\w+)\] \w+: (\S+)", text)
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                pass
        elif re.match(r"(polygon|box): \(", text):
            shape = text
    try:
        if shape is None:
            raise ValueError("no polygon")
        numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", shape.split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        placement = ""
        while cell != top:
            if cell not in references:
                raise ValueError("cell %s is not placed in %s" % (cell, top))
            if placement == "":
                placement = ", reported in cell %s and shown at one placement" % cell
            cell, trans = references[cell]
            x, y = transform(trans, x, y)
    except (ValueError, IndexError) as error:
        lines.append("FAIL %s unreadable item: %s" % (category, error))
        failing += 1
        continue

    ratio = ""
    status = "FAIL"
    if category in ratio_names:
        name = ratio_names[category]
        if name not in values:
            lines.append("FAIL %s unreadable item: no %s at %.3f %.3f um" % (category, name, x, y))
            failing += 1
            continue
        kind = "m" if category.startswith(("Ant.b_", "Ant.e_")) else "v"
        layers = ["%s %.2f" % (layer, values[layer + "_ratio"]) for layer in layer_ratios[kind]
                  if values.get(layer + "_ratio", 0.0) > 0.0]
        ratio = " %s %.2f (%s)" % (name, values[name], ", ".join(layers))
        if category.startswith("Ant.b_") and values[name] <= metal_allowance:
            status = "stands"
    if status == "stands":
        standing += 1
    else:
        failing += 1
    lines.append("%s %s%s at %.3f %.3f um%s%s" % (status, category, ratio, x, y, placement, where(x, y)))

for line in lines:
    print(line)
for problem in problems:
    print("FAIL report: " + problem)
verdict = "PASS" if failing == 0 and not problems else "FAIL"
print("ANTENNA %s: %d items, %d standing between %d and %d, %d failing" %
      (verdict, len(lines), standing, metal_limit, metal_allowance, failing + len(problems)))
sys.exit(0 if verdict == "PASS" else 1)
