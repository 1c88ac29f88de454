"""Readers shared by the spare-cell scripts: DEF components, LEF sizes and the kinds table."""

import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KINDS_TABLE = "flow/common/spare_kinds.tsv"
SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)_(\d+)$")
TIE_KIND = "tie"
SELECT_KIND = "mux2_select"

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


class LayoutError(Exception):
    pass


def kit_lefs():
    return sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        macro = None
        in_pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    in_pin = words[1]
                    masters[macro]["pins"][in_pin] = {"direction": None, "use": "SIGNAL"}
                elif in_pin and words[0] == "DIRECTION" and len(words) > 1:
                    masters[macro]["pins"][in_pin]["direction"] = words[1]
                elif in_pin and words[0] == "USE" and len(words) > 1:
                    masters[macro]["pins"][in_pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    in_pin = None
                elif words[0] == "END" and in_pin and len(words) > 1 and words[1] == in_pin:
                    in_pin = None
                elif words[0] == "CLASS" and not in_pin and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise LayoutError(f"no macros in {' '.join(paths)}")
    return masters


def read_def(path):
    """Design name, units, die, rows and placed components of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    design = {"name": None, "dbu": None, "rows": [], "components": [], "declared": None}
    section = None
    statement = ""
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = "done"
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                design["components"].append(parse_component(statement.strip(), path, number))
                statement = ""
            elif words[0] == "DESIGN" and len(words) > 1:
                design["name"] = words[1]
            elif words[0] == "UNITS" and len(words) > 3:
                design["dbu"] = float(words[3])
            elif words[0] == "ROW" and len(words) >= 10:
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), words[5]))
            elif words[0] == "COMPONENTS" and section is None:
                section = "COMPONENTS"
                design["declared"] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
    if section != "done":
        raise LayoutError(f"{path}: no complete COMPONENTS section")
    if design["dbu"] is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE")
    if design["declared"] != len(design["components"]):
        raise LayoutError(f"{path}: COMPONENTS declares {design['declared']}, {len(design['components'])} read")
    return design


def parse_component(statement, path, number):
    words = statement.split()
    placed = PLACEMENT.search(statement)
    if len(words) < 3 or words[0] != "-" or not placed:
        raise LayoutError(f"{path}:{number}: unparsed COMPONENTS line: {statement[:100]}")
    return {"name": words[1].replace("\\", ""), "master": words[2], "x": int(placed.group(1)),
            "y": int(placed.group(2)), "orient": placed.group(3)}


def read_kinds(path=KINDS_TABLE):
    kinds = []
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[2].isdigit():
                raise LayoutError(f"{path}: unparsed row: {line.strip()}")
            kinds.append({"kind": fields[0], "master": fields[1], "count": int(fields[2]), "function": fields[3]})
    if not kinds:
        raise LayoutError(f"{path}: no kinds")
    return kinds


def role(component, masters):
    """physical, macro, tie, spare or logic"""
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise LayoutError(f"{component['name']}: master {component['master']} has no LEF size")
    kind = master["class"] or ""
    if kind.startswith("BLOCK"):
        return "macro"
    if "SPACER" in kind or "WELLTAP" in kind:
        return "physical"
    if SPARE_NAME.match(component["name"]):
        return "spare"
    if "TIEHIGH" in kind or "TIELOW" in kind:
        return "tie"
    return "logic"


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def box_um(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return x, y, x + width, y + height


def centre_um(component, masters, dbu):
    x1, y1, x2, y2 = box_um(component, masters, dbu)
    return (x1 + x2) / 2, (y1 + y2) / 2


def core_area(design):
    """Area of the rows' bounding box, which at the top also covers the macros."""
    x1, y1, x2, y2 = core_box(design)
    return (x2 - x1) * (y2 - y1)


def core_box(design):
    sites = read_sites(kit_lefs())
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, _ in design["rows"]:
        width, height = sites[site]
        boxes.append((x / dbu, y / dbu, x / dbu + count_x * width, y / dbu + count_y * height))
    if not boxes:
        raise LayoutError("no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
    return sites


def read_connections(path, prefix):
    """Net of every pin of the components whose names start with prefix."""
    pins = {}
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return pins
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            head = statement.split("+", 1)[0].split()
            statement = ""
            if len(head) < 2 or head[0] != "-":
                continue
            net = head[1].replace("\\", "")
            for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(head[2:])):
                name = match.group(1).replace("\\", "")
                if name.startswith(prefix):
                    pins[(name, match.group(2))] = net
    raise LayoutError(f"{path}: no complete NETS section")
