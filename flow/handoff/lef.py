# ==============================================================================
# lef.py
# Pins and outline of a LEF abstract
# ==============================================================================

import re
from pathlib import Path


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.units = 1000
        # {pin: {"direction": ..., "use": ..., "shapes": [(layer, (x1, y1, x2, y2)), ...]}}
        self.pins = {}


# Statements that carry nothing the checks use
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE", "SHAPE",
           "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
           "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "PROPERTY"}


def read(path):
    """The macros of a LEF file. A statement inside a pin that is not read fails, so
    that a pin shape is never skipped unseen."""
    text = Path(path).read_text()
    statements = [line.strip() for line in text.splitlines()]
    macros = {}
    units = 1000
    macro = pin = None
    in_port = in_obs = in_units = False
    layer = None
    for number, line in enumerate(statements, 1):
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if in_units:
            if keyword == "DATABASE":
                units = int(words[2])
            elif keyword == "END" and words[1:] == ["UNITS"]:
                in_units = False
            continue
        if keyword == "UNITS":
            in_units = True
        elif keyword == "MACRO":
            macro = Macro(words[1])
            macro.units = units
            macros[macro.name] = macro
        elif macro is None:
            if keyword not in SKIPPED and keyword != "END":
                raise LefError(f"{where}: unread statement outside a macro: {line}")
        elif in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
        elif pin is not None:
            if in_port:
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise LefError(f"{where}: a rectangle before its layer")
                    values = [float(value) for value in words[1:5]]
                    if len(words) != 5:
                        raise LefError(f"{where}: unread rectangle: {line}")
                    pin["shapes"].append((layer, tuple(values)))
                elif keyword == "END" and len(words) == 1:
                    in_port = False
                else:
                    raise LefError(f"{where}: unread pin geometry: {line}")
            elif keyword == "PORT":
                in_port, layer = True, None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} closes pin {pin['name']}")
                pin = None
            elif keyword not in SKIPPED:
                raise LefError(f"{where}: unread pin statement: {line}")
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro.pins[words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro.origin = (float(words[1]), float(words[2]))
        elif keyword == "END":
            if words[1:] == [macro.name]:
                macro = None
            elif words[1:] != ["LIBRARY"]:
                raise LefError(f"{where}: unexpected {line}")
        elif keyword not in SKIPPED:
            raise LefError(f"{where}: unread macro statement: {line}")
    if not macros:
        raise LefError(f"{path}: no macro")
    for macro in macros.values():
        if macro.size is None:
            raise LefError(f"{path}: macro {macro.name} has no SIZE")
        for pin in macro.pins.values():
            if not pin["shapes"]:
                raise LefError(f"{path}: pin {pin['name']} of {macro.name} has no shape")
    return macros


def buses(pins):
    """{name: (high, low)} for bus pins and {name: None} for single bits, in name order."""
    found = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            base, index = match.group(1), int(match.group(2))
            high, low = found.get(base) or (index, index)
            found[base] = (max(high, index), min(low, index))
        else:
            found[name] = None
    return dict(sorted(found.items()))
