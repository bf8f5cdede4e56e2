import re

from check_common import CheckError, read_text


def read_lefs(paths):
    """Class, width and height in um of every LEF macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        name = kind = size = None
        for line in read_text(path).splitlines():
            fields = line.replace(";", " ").split()
            if len(fields) >= 2 and (fields[0] == "MACRO" or (fields[0] == "SITE" and name is None)):
                name, kind, size, group = fields[1], None, None, fields[0]
            elif name and fields[:1] == ["CLASS"]:
                kind = " ".join(fields[1:])
            elif name and fields[:1] == ["SIZE"] and len(fields) >= 4:
                size = (float(fields[1]), float(fields[3]))
            elif name and fields == ["END", name]:
                if size is None or (group == "MACRO" and kind is None):
                    raise CheckError(f"{group.lower()} {name} in {path} has no SIZE or CLASS")
                if group == "MACRO":
                    macros[name] = (kind, *size)
                else:
                    sites[name] = size
                name = None
    return macros, sites


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    rows = [(site, int(x), int(y), int(count), int(step))
            for site, x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    components = []
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"unparsed component in {path}: {entry.strip()[:80]}")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\b", entry)
        components.append((fields[1], fields[2], placed is not None))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return {
        "scale": scale,
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": rows,
        "components": components,
    }
