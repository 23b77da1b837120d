"""Components and net connections of a DEF, and tab-separated tables"""


def read_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    raise ValueError(f"{path}: no UNITS")


# Each statement of one section, such as COMPONENTS or NETS, as its list of words
def section_statements(path, section):
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise ValueError(f"{path}: the last statement of {section} is cut off")
                return
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise ValueError(f"{path}: unreadable {section} statement: {' '.join(statement[:6])}")
            yield statement
            statement = []
    raise ValueError(f"{path}: no complete {section} section")


# Placed components in um, each net's pins and each net's use
def read_def(path):
    units = read_units(path)
    components = {}
    for words in section_statements(path, "COMPONENTS"):
        master, status, x, y = read_component(words, path)
        components[words[1]] = (master, status, x / units, y / units)
    if not components:
        raise ValueError(f"{path}: no components")
    pins = {}
    uses = {}
    for words in section_statements(path, "NETS"):
        read_net(words, pins, uses)
    return components, pins, uses


def read_component(words, path):
    master = words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return master, word, float(words[index + 2]), float(words[index + 3])
        if word == "UNPLACED":
            return master, word, 0.0, 0.0
    raise ValueError(f"{path}: component {words[1]} has no placement")


# A net's connections come before its first '+': pairs of instance and pin in parentheses
def read_net(words, pins, uses):
    name = words[1]
    if "USE" in words:
        uses[name] = words[words.index("USE") + 1]
    index = 2
    while index < len(words) and words[index] != "+" and words[index] != ";":
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            instance = words[index + 1]
            if instance != "PIN":
                pins[(instance, words[index + 2])] = name
            index += 4
        else:
            index += 1


# Rows of a tab-separated table whose first line must equal the given header
def read_table(path, header):
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise ValueError(f"{path}: header {first}, expected {header}")
        rows = []
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            rows.append(fields)
    return rows
