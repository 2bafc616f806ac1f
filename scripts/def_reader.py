import re

# LEF classes that are not placed logic
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST", "CORE ANTENNACELL"}
BLOCK_CLASSES = {"BLOCK", "BLOCK BLACKBOX", "BLOCK SOFT", "RING", "COVER", "PAD"}

# DEF orientation as a linear map of (x, y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class Master:
    def __init__(self, name, kind, width, height):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height

    @property
    def area(self):
        return self.width * self.height


class Component:
    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation


class Layout:
    def __init__(self):
        self.design = None
        self.die = None
        self.rows = []
        self.components = []


def read_lef(paths, masters=None, sites=None):
    """Adds each MACRO's class and size, and each SITE's size, from the LEF files."""
    masters = {} if masters is None else masters
    sites = {} if sites is None else sites
    for path in paths:
        macro = site = macro_size = None
        kind = "CORE"
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, kind, macro_size = words[1], "CORE", None
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "CLASS" and macro is not None:
                    kind = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro_size = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == macro:
                        if macro_size is not None:
                            masters[macro] = Master(macro, kind, *macro_size)
                        macro = None
                    elif words[1] == site:
                        site = None
    return masters, sites


def _statements(stream):
    """DEF statements, each as a list of tokens up to its semicolon."""
    tokens = []
    for line in stream:
        if line.lstrip().startswith("#"):
            continue
        # END of a section carries no semicolon
        words = line.split()
        if not tokens and len(words) == 2 and words[0] == "END":
            yield words
            continue
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_def(path):
    """Die, rows and components of a DEF, in um. Reading stops at the end of COMPONENTS."""
    layout = Layout()
    units = None
    in_components = False
    with open(path) as stream:
        for tokens in _statements(stream):
            if not tokens:
                continue
            head = tokens[0]
            if in_components:
                if head == "END" and len(tokens) > 1 and tokens[1] == "COMPONENTS":
                    break
                if head != "-":
                    continue
                name, master = tokens[1], tokens[2]
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER", "FIRM"):
                        x = int(tokens[index + 2]) / units
                        y = int(tokens[index + 3]) / units
                        layout.components.append(Component(name, master, x, y, tokens[index + 5]))
                        break
                else:
                    layout.components.append(Component(name, master, None, None, None))
                continue
            if head == "DESIGN":
                layout.design = tokens[1]
            elif head == "UNITS":
                units = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(token) / units for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                site = tokens[2]
                x, y = int(tokens[3]) / units, int(tokens[4]) / units
                count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
                if "DO" in tokens:
                    index = tokens.index("DO")
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    if "STEP" in tokens:
                        step = tokens.index("STEP")
                        step_x, step_y = int(tokens[step + 1]) / units, int(tokens[step + 2]) / units
                layout.rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif head == "COMPONENTS":
                in_components = True
    if units is None or layout.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not in_components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return layout


def row_boxes(layout, sites):
    """Each row as a box in um."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise ValueError(f"row site {site} is in no LEF")
        width, height = sites[site]
        if count_y == 1:
            boxes.append((x, y, x + max(count_x * step_x, width), y + height))
        else:
            for index in range(count_y):
                boxes.append((x, y + index * step_y, x + width, y + index * step_y + height))
    return boxes


def transform(point, size, location, orientation):
    """A point of a block, given in its own frame from its lower-left corner, in the frame of
    the level that places it with the given location (lower-left of the placed box) and
    orientation."""
    a, b, c, d = ORIENTATIONS[orientation]
    width, height = size
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = location[0] - min(corner[0] for corner in corners)
    shift_y = location[1] - min(corner[1] for corner in corners)
    x, y = point
    return (a * x + b * y + shift_x, c * x + d * y + shift_y)


def cell_box(component, master):
    """Box of a placed cell in um."""
    a, b, c, d = ORIENTATIONS[component.orientation]
    width = abs(a * master.width + b * master.height)
    height = abs(c * master.width + d * master.height)
    return (component.x, component.y, component.x + width, component.y + height)
