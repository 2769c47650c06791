"""Net activity of a value-change dump, split into time windows."""
import re

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
RANGE = re.compile(r"^\[(\d+)(?::(\d+))?\]$")


class DumpError(Exception):
    pass


class Activity:
    """Toggles and time high of every net bit in each window.

    Names are relative to the root scope, with a tile's scope as a prefix
    (u_tile3/net). A change that involves x or z is not counted as a toggle.
    """

    def __init__(self, names, windows, toggles, high, edges, sampled):
        self.names = names           # bit name -> index
        self.windows = windows       # [(name, start_ps, end_ps)]
        self.toggles = toggles       # [window][index]
        self.high = high             # [window][index], ps
        self.edges = edges           # rising clock edges in each window
        self.sampled = sampled       # name -> [(cycles high, cycles)] a window


def read_header(stream, path, root):
    """Bit names of every variable code under the root scope, and the time unit in ps."""
    scopes = []
    codes = {}
    names = {}
    scale = None
    text = ""
    for line in stream:
        text += " " + line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        keyword = words[0]
        if keyword == "$enddefinitions":
            if scale is None:
                raise DumpError(f"{path}: no timescale")
            return codes, names, scale
        if keyword == "$timescale":
            match = re.match(r"^(\d+)\s*([munpf]?s)$", " ".join(words[1:-1]))
            if not match:
                raise DumpError(f"{path}: timescale '{' '.join(words[1:-1])}' not understood")
            scale = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            if words[-1] != "$end" or len(words) < 6:
                raise DumpError(f"{path}: variable '{' '.join(words)}' not understood")
            width = int(words[2])
            code = words[3]
            name = words[4]
            select = words[5] if len(words) > 6 else None
            path_scopes = ".".join(scopes)
            if path_scopes == root:
                prefix = ""
            elif path_scopes.startswith(root + ".") and path_scopes.count(".") == root.count(".") + 1:
                prefix = scopes[-1] + "/"
            else:
                raise DumpError(f"{path}: variable {name} in scope {path_scopes}, outside {root} and its blocks")
            if name.startswith("\\"):
                name = name[1:]
            if width == 1 and select is None:
                bits = [prefix + name]
            else:
                match = RANGE.match(select or "")
                if not match:
                    raise DumpError(f"{path}: variable {name} of width {width} has no range")
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
                if abs(msb - lsb) + 1 != width:
                    raise DumpError(f"{path}: variable {name} has width {width} and range {select}")
                step = -1 if msb >= lsb else 1
                bits = [f"{prefix}{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            indices = []
            for bit in bits:
                if bit not in names:
                    names[bit] = len(names)
                indices.append(names[bit])
            # A code declared again is the same signal under another name,
            # such as a block's port and the parent's net.
            if code in codes:
                if codes[code][0] != width:
                    raise DumpError(f"{path}: code {code} names variables of two widths")
                codes[code][1].extend(indices)
            else:
                codes[code] = (width, indices)
        elif keyword not in ("$date", "$version", "$comment"):
            raise DumpError(f"{path}: header keyword {keyword} not understood")
    raise DumpError(f"{path}: ends inside its header")


def changes(stream, path, codes, scale):
    """(time ps, None, None) at each time step, then (time, indices, value string) for each change."""
    time = 0.0
    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line:
            continue
        first = line[0]
        if first == "#":
            try:
                time = int(line[1:]) * scale
            except ValueError:
                raise DumpError(f"{path}: time '{line}' not understood") from None
            yield time, None, None
        elif first in "01xzXZ":
            found = codes.get(line[1:])
            if found is None or found[0] != 1:
                raise DumpError(f"{path}: change '{line}' names no one-bit variable")
            yield time, found[1], first.lower() * len(found[1])
        elif first in "bB":
            value, _, code = line[1:].partition(" ")
            found = codes.get(code)
            if found is None or not value or set(value.lower()) - set("01xz"):
                raise DumpError(f"{path}: change '{line}' not understood")
            width, indices = found
            value = value.lower()
            if len(value) < width:
                pad = value[0] if value[0] in "xz" else "0"
                value = pad * (width - len(value)) + value
            elif len(value) > width:
                raise DumpError(f"{path}: change '{line}' is wider than its variable")
            yield time, indices, value * (len(indices) // width)
        elif line in ("$dumpvars", "$end", "$dumpall"):
            continue
        else:
            raise DumpError(f"{path}: line '{line[:60]}' not understood")


def find_rises(path, net, root):
    """Times at which one bit rises from 0 to 1, the last time in the dump, and its end time step count."""
    with open(path) as stream:
        codes, names, scale = read_header(stream, path, root)
        if net not in names:
            raise DumpError(f"{path}: no net {net} under {root}")
        index = names[net]
        value = "x"
        rises = []
        falls = []
        last = 0.0
        for time, indices, values in changes(stream, path, codes, scale):
            last = time
            if indices is None or index not in indices:
                continue
            new = values[indices.index(index)]
            if value == "0" and new == "1":
                rises.append(time)
            elif value == "1" and new == "0":
                falls.append(time)
            value = new
    return rises, falls, last


def read_activity(path, root, windows, clock, sampled_names=()):
    """Activity of every bit in each (name, start, end) window, which follow each other without a gap."""
    for earlier, later in zip(windows, windows[1:]):
        if earlier[2] != later[1]:
            raise DumpError(f"windows {earlier[0]} and {later[0]} do not meet")
    boundaries = [window[1] for window in windows] + [windows[-1][2]]
    with open(path) as stream:
        codes, names, scale = read_header(stream, path, root)
        for name in [clock, *sampled_names]:
            if name not in names:
                raise DumpError(f"{path}: no net {name} under {root}")
        count = len(names)
        value = ["x"] * count
        since = [0.0] * count
        toggles = [[0] * count for _ in windows]
        high = [[0.0] * count for _ in windows]
        edges = [0] * len(windows)
        clock_index = names[clock]
        sampled = {name: names[name] for name in sampled_names}
        sampled_counts = {name: [[0, 0] for _ in windows] for name in sampled_names}
        before = {}
        window = -1
        next_boundary = 0

        for time, indices, values in changes(stream, path, codes, scale):
            if indices is None:
                # Time high up to each boundary passed, for every bit
                while next_boundary < len(boundaries) and time >= boundaries[next_boundary]:
                    at = boundaries[next_boundary]
                    if window >= 0:
                        for index in range(count):
                            if value[index] == "1":
                                high[window][index] += at - since[index]
                    since = [at] * count
                    window = next_boundary if next_boundary < len(windows) else -1
                    next_boundary += 1
                before = {name: value[index] for name, index in sampled.items()}
                continue
            for position, index in enumerate(indices):
                new = values[position]
                old = value[index]
                if new == old:
                    continue
                if window >= 0:
                    if old == "1":
                        high[window][index] += time - since[index]
                    if old in "01" and new in "01":
                        toggles[window][index] += 1
                        if index == clock_index and new == "1":
                            edges[window] += 1
                            for name, sampled_index in sampled.items():
                                sampled_counts[name][window][1] += 1
                                sampled_counts[name][window][0] += before.get(name) == "1"
                value[index] = new
                since[index] = time

        # The last window ends after the last change
        while next_boundary < len(boundaries):
            at = boundaries[next_boundary]
            if window >= 0:
                for index in range(count):
                    if value[index] == "1":
                        high[window][index] += at - since[index]
            since = [at] * count
            window = next_boundary if next_boundary < len(windows) else -1
            next_boundary += 1
    return Activity(names, windows, toggles, high, edges,
                    {name: [tuple(pair) for pair in counts] for name, counts in sampled_counts.items()})
