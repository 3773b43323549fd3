# ============================================================================
# def_nets.py : net sections of a DEF, split for editing
# ============================================================================

import re
import sys


class DefError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: cannot run: {message}")
    sys.exit(2)


def read_names(path):
    try:
        names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise DefError(f"{path} names no net")
    return names


class Section:
    """One section of a DEF (NETS, SPECIALNETS), entries kept as text."""

    def __init__(self, text, keyword):
        match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
        if not match:
            raise DefError(f"no {keyword} section")
        self.keyword = keyword
        self.start, self.end = match.span()
        self.entries = {}
        for entry in match.group(2).split(";\n"):
            if not entry.strip():
                continue
            if not entry.strip().startswith("- "):
                raise DefError(f"unparsed {keyword} entry: {entry.strip()[:80]}")
            self.entries[entry.split()[1]] = entry.rstrip()
        if len(self.entries) != int(match.group(1)):
            raise DefError(f"{len(self.entries)} entries in {keyword}, the section gives {match.group(1)}")

    def text(self):
        body = "".join(f"{entry} ;\n" for entry in self.entries.values())
        return f"{self.keyword} {len(self.entries)} ;\n{body}END {self.keyword}\n"


class Design:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.nets = Section(self.text, "NETS")
        self.special = Section(self.text, "SPECIALNETS")
        if self.special.end > self.nets.start:
            raise DefError(f"{path}: SPECIALNETS does not come before NETS")

    def write(self, path):
        text = self.text
        parts = [text[:self.special.start], self.special.text(), text[self.special.end:self.nets.start],
                 self.nets.text(), text[self.nets.end:]]
        with open(path, "w") as handle:
            handle.write("".join(parts))


# A net entry is its head (name, pins, properties) and its wiring, which
# the writer puts last
def split_entry(entry):
    routed = entry.find("+ ROUTED")
    if routed < 0:
        return entry.rstrip(), ""
    tail = entry[routed:]
    if re.search(r"\n\s*\+ (?!ROUTED)", tail):
        raise DefError(f"net {entry.split()[1]}: an option follows its wiring")
    return entry[:routed].rstrip(), tail.rstrip()


def join_entry(head, wiring):
    if not wiring:
        return head
    return f"{head}\n      {wiring}"


# Wiring statements: a layer, then points, vias and patches
TOKEN = re.compile(r"\(\s*([^)]*?)\s*\)|(\S+)")


def wiring_statements(wiring):
    body = wiring.strip()
    if not body.startswith("+ ROUTED"):
        raise DefError(f"wiring does not start with + ROUTED: {body[:60]}")
    statements = []
    for chunk in re.split(r"\bNEW\b", body[len("+ ROUTED"):]):
        statement = [("point", match.group(1)) if match.group(1) is not None else ("word", match.group(2))
                     for match in TOKEN.finditer(chunk)]
        if not statement:
            raise DefError("empty wiring statement")
        statements.append(statement)
    return statements
