import re

HEADER = "# teco change list\n"

PLAIN = re.compile(r"[A-Za-z0-9_./:<>=@%^&*!?,|+~-]+")
SPECIAL = set(' \t\n\r\\{}[]$";#')
ESCAPES = {"\n": "\\n", "\t": "\\t", "\r": "\\r"}


def tcl_word(text):
    """One Tcl word that reads back as text, braced where Tcl would substitute."""
    text = str(text)
    if not text:
        return "{}"
    if PLAIN.fullmatch(text) and not text.startswith("#"):
        return text
    if braces_safe(text):
        return "{" + text + "}"
    return "".join(ESCAPES.get(char, "\\" + char if char in SPECIAL else char) for char in text)


def braces_safe(text):
    if any(char in text for char in "\n\r") or text.endswith("\\"):
        return False
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                return False
        index += 1
    return depth == 0


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


# EDITS
def swap(inst, master):
    return ("swap", inst, master)


def move(inst, x, y, orient):
    return ("move", inst, int(x), int(y), orient)


def insert(name, master, net, new_net, loads, x, y, orient):
    return ("insert", name, master, net, new_net, tuple(loads), int(x), int(y), orient)


def command(edit):
    kind = edit[0]
    if kind == "swap":
        _, inst, master = edit
        return f"eco::swap {tcl_word(inst)} {tcl_word(master)}"
    if kind == "move":
        _, inst, x, y, orient = edit
        return f"eco::move {tcl_word(inst)} {int(x)} {int(y)} {tcl_word(orient)}"
    if kind == "insert":
        _, name, master, net, new_net, loads, x, y, orient = edit
        if not loads:
            raise ValueError(f"buffer {name} drives no load")
        return (f"eco::insert_buffer {tcl_word(name)} {tcl_word(master)} {tcl_word(net)} "
                f"{tcl_word(new_net)} {tcl_list(loads)} {int(x)} {int(y)} {tcl_word(orient)}")
    raise ValueError(f"unknown edit {kind}")


# CHANGE LIST
class ChangeList:
    def __init__(self):
        self.groups = []

    def add(self, ident, edits):
        if not edits:
            raise ValueError(f"group {ident} holds no edit")
        lines = [command(edit) for edit in edits]
        self.groups.append((str(ident), lines))

    def text(self):
        parts = [HEADER]
        for ident, lines in self.groups:
            parts.append(f"eco::begin {tcl_word(ident)}\n")
            parts.extend(line + "\n" for line in lines)
            parts.append("eco::commit\n")
        return "".join(parts)

    def write(self, path):
        with open(path, "w", encoding="utf-8", newline="\n") as handle:
            handle.write(self.text())
