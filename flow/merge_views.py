"""Merge a block's timing views of its two modes into one Liberty view of each corner.

    python3 flow/merge_views.py FUNC.lib SCAN.lib CLOCK OUT.lib

The functional view is written with scan_mode held at 0 and has no arc on the scan clock; the
shift view is written with scan_mode held at 1 and has arcs on the scan clock alone. A level above
reads one view a corner, so the shift view's arcs on CLOCK join the functional view: each pin
takes the timing groups that name CLOCK as related pin, the clock pin takes all of its own, and
their table templates join the library under new names. Anything else in the shift view must
match the functional view, or the merge stops: a pin that only one view has, a timing group of
the shift view on another clock, or one on CLOCK that the functional view has already.
"""

import re
import sys


class Group:
    """A Liberty group: its head (name and arguments as written), and its body as items."""

    def __init__(self, name, args, head):
        self.name = name
        self.args = args
        self.head = head
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*" + re.escape(name) + r"\s*:\s*(.*?)\s*;\s*$", item, re.S)
                if match:
                    return match.group(1).strip('"')
        return None


TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{};]|[^{};"/\\]+|[/\\]', re.S)


def parse(text):
    """Read a Liberty file into nested groups. Comments ahead of an item stay with it."""
    root = Group("", "", "")
    stack = [root]
    pending = ""
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            head = pending.strip()
            head_match = re.match(r"(?s)(?:/\*.*?\*/\s*)*(\w+)\s*\((.*)\)$", head)
            if not head_match:
                raise SystemExit(f"merge_views: unreadable group head: {head[:80]!r}")
            group = Group(head_match.group(1), head_match.group(2).strip().strip('"'), pending)
            stack[-1].items.append(group)
            stack.append(group)
            pending = ""
        elif token == "}":
            if pending.strip():
                raise SystemExit(f"merge_views: text without its ';' at a group's end: {pending.strip()[:80]!r}")
            if len(stack) == 1:
                raise SystemExit("merge_views: a '}' closes no group")
            stack[-1].tail = pending
            stack.pop()
            pending = ""
        elif token == ";":
            stack[-1].items.append(pending + ";")
            pending = ""
        else:
            pending += token
    if len(stack) != 1:
        raise SystemExit("merge_views: the file ends inside a group")
    root.tail = pending
    return root


def write(group, depth=0):
    """Write groups back as they were read, except for new items, which get an indent of their own."""
    out = []
    for item in group.items:
        if isinstance(item, str):
            out.append(item)
        else:
            out.append(item.head + "{")
            out.append(write(item, depth + 1))
            out.append(getattr(item, "tail", "") + "}")
    return "".join(out)


def only_library(root, path):
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise SystemExit(f"merge_views: {path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def only_cell(library, path):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise SystemExit(f"merge_views: {path} holds {len(cells)} cells, not one")
    return cells[0]


def pins(cell, path):
    """Every pin of the cell by name, those inside a bus group too."""
    found = {}
    for group in cell.groups():
        members = [group] if group.name == "pin" else group.groups("pin") if group.name == "bus" else []
        if group.name == "bus" and group.groups("timing"):
            raise SystemExit(f"merge_views: bus {group.args} in {path} has timing groups of its own")
        for pin in members:
            if pin.args in found:
                raise SystemExit(f"merge_views: pin {pin.args} twice in {path}")
            found[pin.args] = pin
    return found


TEMPLATE_GROUPS = ("lu_table_template", "power_lut_template", "output_current_template")


def rename_tables(group, renames):
    """Give each table inside a timing group the new name of its template."""
    for item in group.groups():
        if item.args in renames and not item.groups():
            item.head = item.head.replace(item.args, renames[item.args], 1)
            item.args = renames[item.args]
        else:
            rename_tables(item, renames)


def main(func_path, scan_path, clock, out_path):
    func_root = parse(open(func_path).read())
    scan_root = parse(open(scan_path).read())
    func_library = only_library(func_root, func_path)
    scan_library = only_library(scan_root, scan_path)
    func_cell = only_cell(func_library, func_path)
    scan_cell = only_cell(scan_library, scan_path)
    if func_cell.args != scan_cell.args:
        raise SystemExit(f"merge_views: the views hold cells {func_cell.args} and {scan_cell.args}")

    # pins of both views, by name
    func_pins = pins(func_cell, func_path)
    scan_pins = pins(scan_cell, scan_path)
    if set(func_pins) != set(scan_pins):
        differ = sorted(set(func_pins) ^ set(scan_pins))
        raise SystemExit(f"merge_views: the views differ in pins: {', '.join(differ[:5])}")
    if clock not in scan_pins:
        raise SystemExit(f"merge_views: no pin {clock} in {scan_path}")

    # the shift view's templates under new names
    func_templates = {group.args for name in TEMPLATE_GROUPS for group in func_library.groups(name)}
    renames = {}
    new_templates = []
    for name in TEMPLATE_GROUPS:
        for group in scan_library.groups(name):
            new_name = f"{clock}_{group.args}"
            if new_name in func_templates:
                raise SystemExit(f"merge_views: template {new_name} is in both views")
            renames[group.args] = new_name
            group.head = group.head.replace(group.args, new_name, 1)
            group.args = new_name
            new_templates.append(group)

    # timing groups of the shift view
    moved = 0
    for name, scan_pin in scan_pins.items():
        func_pin = func_pins[name]
        func_related = {group.attribute("related_pin") for group in func_pin.groups("timing")}
        for timing in scan_pin.groups("timing"):
            related = timing.attribute("related_pin")
            if name == clock:
                if timing.attribute("timing_type") in (t.attribute("timing_type") for t in func_pin.groups("timing")):
                    raise SystemExit(f"merge_views: {name} has a {timing.attribute('timing_type')} group in both views")
            elif related != clock:
                raise SystemExit(f"merge_views: {scan_path} has an arc to {name} from {related}, not {clock}")
            elif clock in func_related:
                raise SystemExit(f"merge_views: {func_path} already has an arc to {name} from {clock}")
            rename_tables(timing, renames)
            func_pin.items.append(timing)
            moved += 1
        # the clock pin's own attributes, such as 'clock : true', that the functional view lacks
        if name == clock:
            for item in scan_pin.items:
                if isinstance(item, str):
                    key = item.split(":")[0].split("(")[0].strip()
                    if key and func_pin.attribute(key) is None and "(" not in item.split(":")[0]:
                        func_pin.items.insert(1, item)

    # templates after the last template of the functional view
    last = max(index for index, item in enumerate(func_library.items)
               if isinstance(item, Group) and item.name in TEMPLATE_GROUPS)
    func_library.items[last + 1:last + 1] = new_templates

    text = write(func_root) + func_root.tail
    note = (f"/* merged by flow/merge_views.py: the arcs on {clock} come from the shift view "
            f"{scan_path.split('/')[-1]} */\n")
    with open(out_path, "w") as channel:
        channel.write(note + text)
    print(f"merge_views: {moved} timing groups on {clock} and {len(new_templates)} templates "
          f"from {scan_path} into {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
