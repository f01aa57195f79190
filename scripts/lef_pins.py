"""Reading a block LEF's outline, pins and obstructions, for the pin plan and the LEF pin check."""
import re
import subprocess

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def git_text(commit, path):
    """A file as it stands in a commit of this repository."""
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise LefError(f"{path} at {commit}: {result.stderr.strip() or 'git show failed'}")
    return result.stdout


def read_block(text):
    """Outline, pins (direction, use, shapes by layer) and obstruction shapes of the one MACRO in a LEF."""
    block = {"name": None, "size": None, "foreign": None, "pins": {}, "obstructions": []}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            if block["name"] is not None:
                raise LefError(f"line {number}: a second MACRO {words[1]}")
            block["name"] = words[1]
        elif keyword == "SIZE" and pin is None:
            block["size"] = (float(words[1]), float(words[3]))
        elif keyword == "FOREIGN" and pin is None:
            block["foreign"] = tuple(words[1:])
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            section = "pin"
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
            if pin["name"] in block["pins"]:
                raise LefError(f"line {number}: pin {pin['name']} given twice")
            block["pins"][pin["name"]] = pin
            pin, section, layer = None, None, None
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise LefError(f"line {number}: RECT before any LAYER")
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            if len(numbers) != 4:
                raise LefError(f"line {number}: unparsed RECT '{raw.strip()}'")
            shape = (layer, tuple(round(value, 4) for value in numbers))
            if section == "pin":
                pin["shapes"].append(shape)
            elif section == "obs":
                block["obstructions"].append(shape)
            else:
                raise LefError(f"line {number}: RECT outside a pin or obstruction")
        elif keyword in ("POLYGON", "VIA"):
            raise LefError(f"line {number}: {keyword} shapes are not read")
    if block["name"] is None or block["size"] is None:
        raise LefError("no MACRO with a SIZE")
    if pin is not None:
        raise LefError(f"pin {pin['name']} has no END")
    return block


def is_supply(pin):
    return pin["use"] in SUPPLY_USES


def edge_of(rect, size, tolerance=0.001):
    """The side of the outline that a pin rectangle touches, and its centre along that side."""
    left, bottom, right, top = rect
    width, height = size
    sides = []
    if abs(left) <= tolerance:
        sides.append(("west", (bottom + top) / 2))
    if abs(right - width) <= tolerance:
        sides.append(("east", (bottom + top) / 2))
    if abs(top - height) <= tolerance:
        sides.append(("north", (left + right) / 2))
    if abs(bottom) <= tolerance:
        sides.append(("south", (left + right) / 2))
    if len(sides) != 1:
        raise LefError(f"rectangle {rect} touches {len(sides)} sides of the outline")
    return sides[0]
