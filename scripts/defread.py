"""Small DEF and LEF reader for the project's layout checks."""

import glob
import os
import re


def _unescape(name):
    return name.replace("\\", "")


def _statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


class Layout:
    """Components, pins and nets of one DEF file."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(value) for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.dbu for value in box]

        self.components = {}
        for statement in _statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
            self.components[_unescape(words[1])] = (words[2], location)

        self.pins = {}
        for statement in _statements(text, "PINS"):
            name = _unescape(statement.split()[1])
            layers = set(re.findall(r"LAYER (\w+)", statement))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
            direction = re.search(r"DIRECTION (\w+)", statement)
            self.pins[name] = (layers, location, direction.group(1) if direction else "")

        self.nets = {}
        for statement in _statements(text, "NETS"):
            head = statement.split("+")[0]
            name = _unescape(head.split()[1])
            self.nets[name] = [(_unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]

        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))


def read_sizes(folder=None):
    """Width and height of every LEF macro of the platform."""
    folder = folder or os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")), "lef")
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        with open(path) as handle:
            for name, width, height in re.findall(
                    r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a flow settings file."""
    settings = {}
    with open(path) as handle:
        for name, value in re.findall(r"^set (\w+) (\S+)\s*$", handle.read(), re.M):
            settings[name] = value
    return settings
