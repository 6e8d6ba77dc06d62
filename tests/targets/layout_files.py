"""Reading of the DEF and LEF files that the target checks need."""

import re

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
LAYER_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []

    def um(self, value):
        return value / self.units

    def core(self, sites):
        """Bounding box of the rows in um, which is what the placer takes as the core."""
        if not self.rows:
            raise ValueError(f"{self.name} has no ROW statements")
        for row in self.rows:
            if row["site"] not in sites:
                raise ValueError(f"no LEF gives the size of the site {row['site']}")
        x_low = min(self.um(row["x"]) for row in self.rows)
        y_low = min(self.um(row["y"]) for row in self.rows)
        x_high = max(self.um(row["x"] + row["count"] * row["step"]) for row in self.rows)
        y_high = max(self.um(row["y"]) + sites[row["site"]][1] for row in self.rows)
        return x_low, y_low, x_high, y_high


def statements(lines):
    """Yield the statements of a DEF section, each joined on one line."""
    pending = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        pending.append(text)
        if text.endswith(";"):
            yield " ".join(pending)
            pending = []
    if pending:
        raise ValueError(f"unterminated DEF statement: {' '.join(pending)[:80]}")


def read_def(path):
    """Header, rows, components and pins of a DEF; the nets are not read."""
    design = Design()
    with open(path) as handle:
        section = None
        body = []
        for line in handle:
            text = line.strip()
            if section:
                if text.startswith(f"END {section}"):
                    parse_section(design, section, body)
                    if section == "PINS":
                        break
                    section = None
                    body = []
                else:
                    body.append(text)
                continue
            if text.startswith("DESIGN "):
                design.name = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ValueError(f"DIEAREA is not a rectangle: {text}")
                design.die = numbers
            elif text.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text)
                if not match:
                    raise ValueError(f"unparsed ROW: {text}")
                x, y, count, _, step, _ = (int(value) for value in match.groups()[1:])
                design.rows.append({"site": match[1], "x": x, "y": y, "count": count, "step": step})
            elif re.match(r"(COMPONENTS|PINS)\s+\d+\s*;", text):
                section = text.split()[0]
    if design.units is None or design.die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if section == "COMPONENTS" or (section is None and not design.components):
        raise ValueError(f"{path} has no complete COMPONENTS section")
    design.die = [design.um(value) for value in design.die]
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ValueError(f"unparsed {section} statement: {statement[:80]}")
        placement = PLACEMENT.search(statement)
        if section == "COMPONENTS":
            if not placement:
                raise ValueError(f"unplaced component: {statement[:80]}")
            x, y, orient = placement.groups()
            design.components.append({"name": match[1], "cell": match[2],
                                      "x": design.um(int(x)), "y": design.um(int(y)), "orient": orient})
        else:
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            shapes = [(layer, *(design.um(int(value)) for value in box)) for layer, *box in LAYER_SHAPE.findall(statement)]
            pin = {"name": match[1], "use": use[1] if use else "SIGNAL", "shapes": shapes, "placed": bool(placement)}
            if placement:
                pin["x"] = design.um(int(placement[1]))
                pin["y"] = design.um(int(placement[2]))
                pin["orient"] = placement[3]
            design.pins.append(pin)


def read_lefs(paths):
    """Macros as {name: (class, width um, height um)} and sites as {name: (width um, height um)}."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    kind = None
                    is_site = words[0] == "SITE"
                elif name and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    if is_site:
                        sites[name] = (float(words[1]), float(words[3]))
                    else:
                        macros[name] = (kind, float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros, sites
