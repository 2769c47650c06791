import glob
import os
import re

NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def kit_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(folder, name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128")]
    return paths


def read_masters(paths):
    """Class and size (um) of every MACRO and SITE of the LEF files, and the
    direction and use of each macro pin under "pins"."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "SITE" if words[0] == "SITE" else "", "width": None, "height": None, "pins": {}}
            elif name and words[0] == "CLASS" and masters[name]["class"] != "SITE":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and words[0] in ("DIRECTION", "USE"):
                masters[name]["pins"][pin][words[0].lower()] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
                pin = None
    return masters


def read_def(path, masters, nets=False):
    """Units, die, core (bounding box of the rows) and placed components of a DEF.

    Each component is (name, master, x0, y0, x1, y1) in um. A component whose
    master is in no LEF, or a DEF without rows or components, is an error.
    With nets, "nets" maps every regular net to its (component, pin) pairs,
    where a port is ("PIN", port).
    """
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    units = None
    die = None
    rows = []
    components = []
    expected = None
    section = None
    pending = ""
    net_table = {}
    net_expected = None
    net_name = None
    wiring = False
    for line in open(path):
        if section == "nets":
            if line.startswith("END NETS"):
                section = None
                continue
            if net_name is None:
                words = line.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    continue
                net_name = words[1].replace("\\", "")
                net_table[net_name] = []
                wiring = False
                line = words[2] if len(words) > 2 else ""
            if not wiring:
                text = line.split(";")[0]
                wiring = "+" in text or ";" in line
                text = text.split("+")[0]
                net_table[net_name] += [(component.replace("\\", ""), pin.replace("\\", ""))
                                        for component, pin in NET_PIN.findall(text)]
            if ";" in line:
                net_name = None
            continue
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in values[:4]]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count_x, count_y, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
            if words[2] not in masters:
                raise InputError(f"{path}: site {words[2]} is in no LEF read")
            height = masters[words[2]]["height"] * units
            rows.append((x, y, x + max(count_x, 1) * step_x, y + max(count_y - 1, 0) * step_y + height))
        elif line.startswith("COMPONENTS "):
            section = "components"
            expected = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            section = None
        elif nets and line.startswith("NETS "):
            section = "nets"
            net_expected = int(line.split()[1])
        elif section == "components":
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending, ""
            match = COMPONENT.match(statement)
            if not match:
                if re.match(r"^\s*-\s+\S+\s+\S+", statement):
                    raise InputError(f"{path}: unplaced component: {statement.strip()[:80]}")
                continue
            name, master, x, y, orient = match.groups()
            if master not in masters or masters[master]["width"] is None:
                raise InputError(f"{path}: master {master} of {name} is in no LEF read")
            width = masters[master]["width"]
            height = masters[master]["height"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(x) / units
            y0 = int(y) / units
            components.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    if expected is None or len(components) != expected:
        raise InputError(f"{path}: read {len(components)} placed components of {expected}")
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[3] for row in rows) / units]
    design = {"units": units, "die": die, "core": core, "components": components}
    if nets:
        if net_expected is None or len(net_table) != net_expected:
            raise InputError(f"{path}: read {len(net_table)} nets of {net_expected}")
        design["nets"] = net_table
    return design


def box_area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)
