"""Small DEF and LEF readers for the project's own layout checks."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class LayoutError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    status: str = ""
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = ""
    x: float = 0.0
    y: float = 0.0
    layer: str = ""


@dataclass
class Row:
    name: str
    site: str
    x: float
    y: float
    orient: str
    count_x: int
    count_y: int
    step_x: float
    step_y: float


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    cls: str = ""
    site: str = ""
    pins: dict = field(default_factory=dict)


@dataclass
class Library:
    sites: dict = field(default_factory=dict)
    masters: dict = field(default_factory=dict)


@dataclass
class Design:
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    site_rows: list = field(default_factory=list)
    net_uses: dict = field(default_factory=dict)

    def core(self):
        if not self.rows:
            raise LayoutError("no ROW statements in the DEF")
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        y1 = max(r[3] for r in self.rows)
        return (x0, y0, x1, y1)


def _open(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_lef_sizes(paths):
    """Master name -> (width, height, class) from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        cls = ""
        with _open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cls = ""
                elif name and words[0] == "CLASS":
                    cls = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]), cls)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not sizes:
        raise LayoutError("no MACRO sizes read from the LEF files")
    return sizes


def read_lef(paths):
    """Sites and masters, with each master's pin directions, from LEF files."""
    library = Library()
    for path in paths:
        site = None
        master = None
        pin = None
        obstruction = False
        properties = False
        with _open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                head = words[0]
                if properties or head == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None:
                    if head == "SITE" and len(words) > 1:
                        site = words[1]
                    elif site and head == "SIZE":
                        library.sites[site] = (float(words[1]), float(words[3]))
                    elif site and head == "END" and words[1:2] == [site]:
                        site = None
                    elif head == "MACRO":
                        master = Master(words[1])
                        library.masters[master.name] = master
                    continue
                if head == "END" and words[1:2] == [master.name]:
                    master = None
                elif pin is not None:
                    if head == "DIRECTION":
                        master.pins[pin] = words[1]
                    elif head == "END" and words[1:2] == [pin]:
                        pin = None
                elif obstruction:
                    obstruction = head != "END"
                elif head == "PIN":
                    pin = words[1]
                    master.pins.setdefault(pin, "")
                elif head == "OBS":
                    obstruction = True
                elif head == "CLASS":
                    master.cls = " ".join(words[1:])
                elif head == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif head == "SITE":
                    master.site = words[1]
    if not library.masters:
        raise LayoutError("no MACRO read from the LEF files")
    return library


def instance_pins(design):
    """Instance -> {pin: net} from the NETS section; block pins are left out."""
    pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
    return pins


def _statements(handle):
    buffer = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        buffer.append(stripped)
        if stripped.endswith(";") or stripped.startswith("END ") or stripped == "END":
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def read_def(path):
    design = Design()
    section = None
    with _open(path) as handle:
        for statement in _statements(handle):
            words = statement.split()
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*", statement)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    scale = design.units
                    design.die = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
                elif head == "ROW":
                    _read_row(design, words)
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                _read_component(design, statement)
            elif section == "PINS":
                _read_pin(design, statement)
            elif section == "NETS":
                _read_net(design, statement)
    if not design.die:
        raise LayoutError(f"{path}: no DIEAREA")
    if not design.components:
        raise LayoutError(f"{path}: no COMPONENTS")
    return design


def _read_row(design, words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    scale = design.units
    x = float(words[3]) / scale
    y = float(words[4]) / scale
    count_x = int(words[7])
    count_y = int(words[9])
    step_x = float(words[11]) / scale
    step_y = float(words[12]) / scale
    width = count_x * step_x if count_x > 1 else step_x
    height = count_y * step_y if count_y > 1 else 0.27
    design.rows.append((x, y, x + width, y + height))
    design.site_rows.append(Row(words[1], words[2], x, y, words[5], count_x, count_y, step_x, step_y))


def _read_component(design, statement):
    words = statement.split()
    component = Component(name=_unescape(words[1]), master=words[2])
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if match:
        component.status = match.group(1)
        component.x = int(match.group(2)) / design.units
        component.y = int(match.group(3)) / design.units
        component.orient = match.group(4)
    halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
    if halo:
        component.halo = tuple(int(v) / design.units for v in halo.groups())
    design.components[component.name] = component


def _read_pin(design, statement):
    words = statement.split()
    pin = Pin(name=_unescape(words[1]), net="")
    net = re.search(r"\+ NET (\S+)", statement)
    if net:
        pin.net = _unescape(net.group(1))
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    if direction:
        pin.direction = direction.group(1)
    use = re.search(r"\+ USE (\w+)", statement)
    if use:
        pin.use = use.group(1)
    layer = re.search(r"\+ LAYER (\w+)", statement)
    if layer:
        pin.layer = layer.group(1)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
    if place:
        pin.x = int(place.group(1)) / design.units
        pin.y = int(place.group(2)) / design.units
    design.pins[pin.name] = pin


def _read_net(design, statement):
    words = statement.split()
    name = _unescape(words[1])
    body = statement.split("+", 1)[0]
    connections = [(_unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
    design.nets[name] = connections
    use = re.search(r"\+ USE (\w+)", statement)
    if use:
        design.net_uses[name] = use.group(1)
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement))
    if layers:
        design.net_layers[name] = layers


def _unescape(name):
    return name.replace("\\", "")
