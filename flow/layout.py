import fnmatch
import gzip
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2)


@dataclass
class Master:
    name: str
    cls: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ("POWER", "GROUND")]

    def supply_pins(self):
        return [pin for pin in self.pins.values() if pin.use in ("POWER", "GROUND")]

    def pin_edge(self):
        """The edge of the unrotated macro that holds all signal pins, or None."""
        edges = set()
        for pin in self.signal_pins():
            for _, x1, y1, x2, y2 in pin.shapes:
                if x1 <= 0.0:
                    edges.add("W")
                elif x2 >= self.width:
                    edges.add("E")
                elif y1 <= 0.0:
                    edges.add("S")
                elif y2 >= self.height:
                    edges.add("N")
                else:
                    edges.add("inside")
        return edges.pop() if len(edges) == 1 else None


@dataclass
class Technology:
    manufacturing_grid: float = 0.001
    layers: dict = field(default_factory=dict)  # name -> (direction, pitch)
    sites: dict = field(default_factory=dict)  # name -> (width, height)


def read_lef(paths, technology=None, masters=None):
    technology = technology or Technology()
    masters = {} if masters is None else masters
    for path in paths:
        with _open(path) as stream:
            lines = stream.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[0] == "MANUFACTURINGGRID":
                technology.manufacturing_grid = float(words[1])
            elif words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                direction, pitch, kind = None, None, None
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    elif inner[:1] == ["DIRECTION"]:
                        direction = inner[1]
                    elif inner[:1] == ["PITCH"] and pitch is None:
                        pitch = float(inner[1])
                if kind == "ROUTING":
                    technology.layers[name] = (direction, pitch)
            elif words[0] == "SITE" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["SIZE"]:
                        technology.sites[name] = (float(inner[1]), float(inner[3]))
            elif words[0] == "MACRO":
                index = _read_macro(lines, index, words[1], masters)
    return technology, masters


def _read_macro(lines, index, name, masters):
    master = Master(name, "", 0.0, 0.0)
    pin = None
    layer = None
    in_obstruction = False
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words:
            continue
        if words[:2] == ["END", name]:
            break
        if words[0] == "CLASS" and pin is None and not in_obstruction:
            master.cls = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and pin is None:
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = Pin(words[1], "INPUT", "SIGNAL")
        elif words[0] == "OBS":
            in_obstruction = True
        elif pin is not None:
            if words[:2] == ["END", pin.name]:
                master.pins[pin.name] = pin
                pin = None
            elif words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin.shapes.append((layer, x1, y1, x2, y2))
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
    masters[name] = master
    return index


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Port:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    status: str = "UNPLACED"
    box: tuple = ()


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)  # (name, site, x, y, orient, count, step)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)  # name -> list of (instance, pin)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    tracks: dict = field(default_factory=dict)  # (layer, "X" or "Y") -> (start, count, step)

    def find(self, master=None, name=None):
        """Components whose master and name fit the glob patterns, in name order."""
        found = []
        for component in self.components.values():
            if master and not fnmatch.fnmatchcase(component.master, master):
                continue
            if name and not fnmatch.fnmatchcase(component.name, name):
                continue
            found.append(component)
        return sorted(found, key=lambda component: component.name)

    def ports_like(self, pattern):
        return sorted((port for port in self.ports.values() if fnmatch.fnmatchcase(port.name, pattern)),
                      key=lambda port: port.name)


def _unescape(name):
    return name.replace("\\", "")


def _statements(text, section, required=True):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        if required:
            raise LayoutError("no complete %s section" % section)
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, nets=False):
    with _open(path) as stream:
        text = stream.read()
    design = Design()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise LayoutError("%s: no DESIGN statement" % path)
    design.name = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    design.units = int(match.group(1)) if match else 1000
    scale = float(design.units)
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise LayoutError("%s: no rectangular DIEAREA" % path)
    design.die = tuple(int(value) / scale for value in match.groups())
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        row_name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((row_name, site, int(x) / scale, int(y) / scale, orient, int(count_x), int(step_x) / scale))

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design.tracks.setdefault((layer, axis), (int(start) / scale, int(count), int(step) / scale))

    for statement in _statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            raise LayoutError("%s: unreadable component: %s" % (path, statement[:80]))
        component = Component(_unescape(words[1]), words[2])
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) / scale
            component.y = int(placed.group(3)) / scale
            component.orient = placed.group(4)
        region = re.search(r"\+\s+REGION\s+(\S+)", statement)
        if region:
            design.groups.setdefault(region.group(1), []).append(component.name)
        design.components[component.name] = component

    for statement in _statements(text, "PINS"):
        words = statement.split()
        if words[0] != "-":
            raise LayoutError("%s: unreadable pin: %s" % (path, statement[:80]))
        port = Port(_unescape(words[1]))
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if direction:
            port.direction = direction.group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if use:
            port.use = use.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if layer:
            port.layer = layer.group(1)
            port.box = tuple(int(value) / scale for value in layer.groups()[1:])
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            port.status = placed.group(1)
            port.x = int(placed.group(2)) / scale
            port.y = int(placed.group(3)) / scale
        design.ports[port.name] = port

    for statement in _statements(text, "REGIONS", required=False):
        words = statement.split()
        boxes = [tuple(int(value) / scale for value in box)
                 for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        design.regions[_unescape(words[1])] = boxes

    if nets:
        for statement in _statements(text, "NETS"):
            words = statement.split()
            if words[0] != "-":
                raise LayoutError("%s: unreadable net: %s" % (path, statement[:80]))
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design.nets[_unescape(words[1])] = [(_unescape(instance), _unescape(pin)) for instance, pin in connections]
    return design


def core_box(design, technology):
    """The box that the rows cover, in microns."""
    if not design.rows:
        raise LayoutError("the design has no rows")
    top_row = max(design.rows, key=lambda row: row[3])
    if top_row[1] not in technology.sites:
        raise LayoutError("no LEF for site %s" % top_row[1])
    return (min(row[2] for row in design.rows), min(row[3] for row in design.rows),
            max(row[2] + row[5] * row[6] for row in design.rows), top_row[3] + technology.sites[top_row[1]][1])


def placed_box(component, master):
    """The outline of a placed component in microns."""
    if component.orient in ("N", "S", "FN", "FS", "R0", "R180", "MX", "MY"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def facing(master, orient):
    """The side of the placed macro that holds its signal pins."""
    edge = master.pin_edge()
    orient = DEF_ORIENT.get(orient, orient)
    mirror_x = {"W": "E", "E": "W", "N": "N", "S": "S"}
    mirror_y = {"W": "W", "E": "E", "N": "S", "S": "N"}
    if edge is None:
        return None
    if orient == "R0":
        return edge
    if orient == "MY":
        return mirror_x[edge]
    if orient == "MX":
        return mirror_y[edge]
    if orient == "R180":
        return mirror_x[mirror_y[edge]]
    return None
