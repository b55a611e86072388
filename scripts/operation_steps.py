#!/usr/bin/env python3
# ============================================================================
# operation_steps.py
# Step tables of the operating manual as a step list
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

HEADER = ["Step", "Access", "Value", "Wait"]

UNITS_PS = {"ns": 1_000, "us": 1_000_000, "ms": 1_000_000_000, "s": 1_000_000_000_000}

OPERATORS = {"=": "eq", "!=": "ne", ">=": "ge", "<=": "le"}


class DocumentError(Exception):
    pass


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

GLOBAL_PAGE = {
    0x00: "ID", 0x04: "VERSION", 0x08: "SCRATCH", 0x0C: "CONTROL", 0x10: "STATUS", 0x14: "ALARMS",
    0x18: "ALARM_ENABLE", 0x1C: "RESTARTS", 0x20: "CLIENT_GAPS",
}
CHANNEL_PAGE = {
    0x00: "T_NEXT", 0x04: "RATE_CONTROL", 0x08: "RATE_STATUS", 0x0C: "FIFO_LEVEL", 0x10: "EPOCH",
    0x14: "FLUSH_COUNT", 0x18: "DATA_ROWS", 0x1C: "IDLE_ROWS", 0x20: "BLOCK_COUNT",
}
TEST_BLOCKS = {0x04: 16, 0x05: 4, 0x06: 4, 0x07: 16}
TEST_REGISTERS = {0x0: "CONTROL", 0x4: "STATUS", 0x8: "ERRORS"}

REGISTER_NAMES = (set(GLOBAL_PAGE.values()) | set(CHANNEL_PAGE.values()) | set(TEST_REGISTERS.values())
                  | {"LANE_STATUS", "CHANNEL_STATUS", "LINE_STATUS"})


def register_at(address):
    """Name and index of the register at ADDRESS, or None where nothing is mapped."""
    if address % 4:
        return None
    page, offset = address >> 8, address & 0xFF
    if page == 0x00 and offset in GLOBAL_PAGE:
        return GLOBAL_PAGE[offset], None
    if page == 0x01 and offset & 0x3F in CHANNEL_PAGE:
        return CHANNEL_PAGE[offset & 0x3F], offset >> 6
    if page == 0x02 and offset < 0x40:
        return "LANE_STATUS", offset // 4
    if page == 0x02 and 0x40 <= offset < 0x50:
        return "CHANNEL_STATUS", (offset - 0x40) // 4
    if page == 0x03 and offset == 0:
        return "LINE_STATUS", None
    if page in TEST_BLOCKS and offset >> 4 < TEST_BLOCKS[page]:
        name = TEST_REGISTERS.get(offset & 0xF)
        if name == "ERRORS" and page in (0x06, 0x07):
            return None
        if name:
            return name, offset >> 4
    return None


# ----------------------------------------------------------------------------
# Document structure
# ----------------------------------------------------------------------------

TITLE_UNDERLINE = re.compile(r"^([=\-~^\"'`#*+.:_])\1{2,}\s*$")
NUMBERED_TITLE = re.compile(r"^(\d+(?:\.\d+)*)\.?\s+(\S.*)$")
LIST_TABLE = re.compile(r"^(\s*)\.\. list-table::")


def sections_and_tables(lines):
    """Yield ('section', number, title, line) and ('table', rows, options, line) in document order."""
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        match = LIST_TABLE.match(line)
        if match:
            rows, options, index = list_table(lines, index, len(match.group(1)))
            yield "table", rows, options, index
            continue
        if (line.strip() and not line.startswith(" ") and TITLE_UNDERLINE.match(following)
                and len(following.rstrip()) >= len(line.rstrip()) and not TITLE_UNDERLINE.match(line)):
            numbered = NUMBERED_TITLE.match(line.strip())
            if numbered:
                yield "section", numbered.group(1), numbered.group(2).strip(), index + 1
            else:
                yield "section", None, line.strip(), index + 1
            index += 2
            continue
        index += 1


def list_table(lines, start, indent):
    """Rows (lists of cell texts) and options of the list-table at line START."""
    options = {}
    rows = []
    index = start + 1
    marker = None
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        text = line.strip()
        option = re.match(r"^:([\w-]+):\s*(.*)$", text)
        if option and not rows:
            options[option.group(1)] = option.group(2).strip()
        elif text == "*" or text.startswith("* "):
            rows.append([])
            marker = depth + 2
            cell = text[1:].strip()
            if cell == "-" or cell.startswith("- "):
                rows[-1].append([cell[1:].strip()])
        elif marker is not None and depth == marker and (text == "-" or text.startswith("- ")):
            rows[-1].append([text[1:].strip()])
        elif rows and rows[-1] and depth > marker:
            rows[-1][-1].append(text)
        else:
            raise DocumentError(f"line {index + 1}: cannot read the list-table line {text!r}")
        index += 1
    cells = [[" ".join(part for part in cell if part) for cell in row] for row in rows]
    return cells, options, index


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

TIME = re.compile(r"^(\d+(?:\.\d+)?) (ns|us|ms|s)$")
NUMBER = re.compile(r"^(0x[0-9A-Fa-f]+(?:_[0-9A-Fa-f]+)*|0b[01]+(?:_[01]+)*|\d+)$")
WRITE_VALUE = re.compile(r"^0x([0-9A-Fa-f]{8}|[0-9A-Fa-f]{4}_[0-9A-Fa-f]{4})(?: \((.+)\))?$")
TERM = re.compile(r"^(rise )?([A-Za-z][A-Za-z0-9_]*)\[(\d+)(?::(\d+))?\] (=|!=|>=|<=) (\S+)$")
ACCESS = re.compile(r"^(Write|Read|Poll) (.+?) \(0x([0-9A-Fa-f]{4})\)$")


def time_ps(text, where):
    if text == "-":
        return 0
    match = TIME.match(text)
    if not match:
        raise DocumentError(f"{where}: cannot read the time {text!r} (a number and ns, us, ms or s, or -)")
    try:
        value = Decimal(match.group(1)) * UNITS_PS[match.group(2)]
    except InvalidOperation:
        raise DocumentError(f"{where}: cannot read the time {text!r}") from None
    if value != value.to_integral_value():
        raise DocumentError(f"{where}: the time {text!r} is not a whole number of picoseconds")
    return int(value)


def number(text, where):
    if not NUMBER.match(text):
        raise DocumentError(f"{where}: cannot read the number {text!r} (decimal, 0x.. or 0b..)")
    return int(text.replace("_", ""), 0)


def expectation(text, where):
    """Terms of a Read or Poll value: (field, rise, low bit, width, operator, number)."""
    if text == "any":
        return []
    terms = []
    for part in text.split(", "):
        match = TERM.match(part.strip())
        if not match:
            raise DocumentError(f"{where}: cannot read the expectation term {part!r} "
                                f"(FIELD[hi:lo] OP N or FIELD[bit] OP N, OP one of =, !=, >=, <=)")
        rise, field, high, low, operator, value = match.groups()
        high = int(high)
        low = int(low) if low is not None else high
        if not 31 >= high >= low >= 0:
            raise DocumentError(f"{where}: the bits [{match.group(3)}{':' + match.group(4) if match.group(4) else ''}] "
                                f"of {field} are not register bits 31 to 0, high first")
        width = high - low + 1
        value = number(value, where)
        if value >> width:
            raise DocumentError(f"{where}: {value:#x} does not fit the {width} bits of {field}")
        terms.append((f"{field}[{high}:{low}]" if high != low else f"{field}[{high}]", bool(rise), low, width,
                      OPERATORS[operator], value))
    return terms


def access_address(name, address, where):
    found = register_at(address)
    if found is None:
        raise DocumentError(f"{where}: nothing is mapped at 0x{address:04X}")
    register, index = found
    named = [word for word in re.findall(r"[A-Z][A-Z0-9_]+", name) if word in REGISTER_NAMES]
    if named and register not in named:
        expected = register if index is None else f"{register} {index}"
        raise DocumentError(f"{where}: {name} is not at 0x{address:04X}, which holds {expected}")
    numbers = [int(value) for value in re.findall(r"\b\d+\b", name)]
    if numbers and index not in numbers:
        raise DocumentError(f"{where}: {name} names index {numbers[-1]}, but 0x{address:04X} is "
                            f"{register}{'' if index is None else f' {index}'}")


# Event phrases of the step table format and of the extra events agreed for
# the document, each with the form of its Value cell
EVENTS = {
    "reset_n released":                      ("reset_release", "none"),
    "line PLL loses lock":                   ("line_pll_unlock", "length"),
    "core PLL loses lock":                   ("core_pll_unlock", "length"),
    "management PLL loses lock":             ("management_pll_unlock", "length"),
    "client clock stops":                    ("client_clock_stop", "length"),
    "client lane breaks":                    ("lane_break", "lane length"),
    "client sends an errored cell":          ("cell_error", "channel"),
    "client sends a cell beyond its credit": ("credit_overrun", "channel"),
    "mapper sends the lane pattern":         ("lane_pattern", "lane pattern"),
    "mapper injects a lane error":           ("lane_inject", "lane"),
    "mapper returns the lane to idle words": ("lane_idle", "lane"),
    "mapper sends the payload pattern":      ("payload_pattern", "channel pattern"),
    "mapper injects a payload error":        ("payload_inject", "channel"),
    "mapper stops the payload pattern":      ("payload_stop", "channel"),
    "interleaver underflow forced":          ("underflow_force", "none"),
}

VALUE_FORMS = {
    "none":            (re.compile(r"^-$"), "-"),
    "length":          (re.compile(r"^(?P<length>\S+ \S+)$"), "a time such as 10 us"),
    "lane length":     (re.compile(r"^lane (?P<lane>\d+), (?P<length>\S+ \S+)$"), "lane L, TIME"),
    "channel":         (re.compile(r"^channel (?P<channel>\d+)$"), "channel C"),
    "lane":            (re.compile(r"^lane (?P<lane>\d+)$"), "lane L"),
    "lane pattern":    (re.compile(r"^lane (?P<lane>\d+), PRBS-(?P<pattern>\d+)(?P<invert> inverted)?$"),
                        "lane L, PRBS-N or lane L, PRBS-N inverted"),
    "channel pattern": (re.compile(r"^channel (?P<channel>\d+), PRBS-(?P<pattern>\d+)(?P<invert> inverted)?$"),
                        "channel C, PRBS-N or channel C, PRBS-N inverted"),
}

PATTERNS = {7: 0, 15: 1, 23: 2, 31: 3}


def event(text, value, where):
    """Event name, index, length in ps, pattern code and inversion of an Event step."""
    if text not in EVENTS:
        raise DocumentError(f"{where}: unknown event phrase {text!r}")
    kind, form = EVENTS[text]
    pattern, description = VALUE_FORMS[form]
    match = pattern.match(value)
    if not match:
        raise DocumentError(f"{where}: {text!r} takes the value {description}, found {value!r}")
    fields = match.groupdict()
    index = 0
    if "lane" in fields:
        index = int(fields["lane"])
        if not 0 <= index < 16:
            raise DocumentError(f"{where}: lane {index} is outside 0 to 15")
    if "channel" in fields:
        index = int(fields["channel"])
        if not 0 <= index < 4:
            raise DocumentError(f"{where}: channel {index} is outside 0 to 3")
    length = 0
    if "length" in fields:
        length = time_ps(fields["length"], where)
        if length == 0:
            raise DocumentError(f"{where}: {text!r} needs a length")
    code = 0
    if "pattern" in fields:
        if int(fields["pattern"]) not in PATTERNS:
            raise DocumentError(f"{where}: PRBS-{fields['pattern']} is not PRBS-7, 15, 23 or 31")
        code = PATTERNS[int(fields["pattern"])]
    return kind, index, length, code, int(bool(fields.get("invert")))


def step_line(section, table, row, where, reads):
    number_text, access, value, wait = row
    step = int(number_text)
    if access == "Wait":
        if value != "-":
            raise DocumentError(f"{where}: a Wait step takes no value, found {value!r}")
        length = time_ps(wait, where)
        if length == 0:
            raise DocumentError(f"{where}: a Wait step needs a time")
        return f"{section} {table} {step} wait - 0000 00000000 {length} - 0 0 0 0 0"
    if access.startswith("Event "):
        kind, index, length, code, invert = event(access[len("Event "):], value, where)
        return (f"{section} {table} {step} event - 0000 00000000 {time_ps(wait, where)} "
                f"{kind} {index} {length} {code} {invert} 0")
    match = ACCESS.match(access)
    if not match:
        keyword = access.split(" ", 1)[0]
        if keyword in ("Write", "Read", "Poll"):
            raise DocumentError(f"{where}: cannot read the access {access!r} ({keyword} NAME (0xAAAA))")
        raise DocumentError(f"{where}: unknown Access keyword {keyword!r} (Write, Read, Poll, Wait or Event)")
    kind, name, address = match.group(1), match.group(2), int(match.group(3), 16)
    access_address(name, address, where)
    label = re.sub(r"\s+", "_", name.strip())
    delay = time_ps(wait, where)
    if kind == "Write":
        written = WRITE_VALUE.match(value)
        if not written:
            raise DocumentError(f"{where}: cannot read the write value {value!r} "
                                f"(0x followed by eight hex digits, then optional text in parentheses)")
        return (f"{section} {table} {step} write {label} {address:04x} "
                f"{written.group(1).replace('_', '').lower()} {delay} - 0 0 0 0 0")
    terms = expectation(value, where)
    if kind == "Poll" and delay == 0:
        raise DocumentError(f"{where}: a Poll needs a Wait, the longest time until the expectation holds")
    if kind == "Poll" and not terms:
        raise DocumentError(f"{where}: a Poll needs an expectation, 'any' always holds")
    for term in terms:
        if term[1] and address not in reads:
            raise DocumentError(f"{where}: 'rise {term[0]}' has no earlier Read or Poll of 0x{address:04X} "
                                f"in section {section}")
    reads.add(address)
    fields = " ".join(f"{field} {int(rise)} {low} {width} {operator} {value:x}"
                      for field, rise, low, width, operator, value in terms)
    return (f"{section} {table} {step} {kind.lower()} {label} {address:04x} 00000000 {delay} - 0 0 0 0 "
            f"{len(terms)}{' ' + fields if fields else ''}")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def step_list(text, sections=None):
    """Procedure and step lines of every step table, in document order."""
    lines = text.splitlines()
    output = []
    section = None
    title = None
    tables = 0
    reads = set()
    found = set()
    for item in sections_and_tables(lines):
        if item[0] == "section":
            section, title, tables, reads = item[1], item[2], 0, set()
            continue
        rows, options, end = item[1], item[2], item[3]
        if not rows or [cell.strip() for cell in rows[0]] != HEADER:
            continue
        where = f"table ending at line {end}"
        if options.get("header-rows") != "1":
            raise DocumentError(f"{where}: a step table needs ':header-rows: 1'")
        if section is None:
            raise DocumentError(f"{where}: the step table is not in a numbered section"
                                + (f" ({title!r})" if title else ""))
        tables += 1
        if sections is not None and section not in sections:
            continue
        found.add(section)
        if tables == 1:
            output.append(f"procedure {section} {title}")
        if len(rows) < 2:
            raise DocumentError(f"section {section}, {where}: a step table with no steps")
        for position, row in enumerate(rows[1:], start=1):
            where = f"section {section}, table {tables}, row {position}"
            if len(row) != 4:
                raise DocumentError(f"{where}: {len(row)} cells, a step row has Step, Access, Value and Wait")
            if not re.match(r"^\d+$", row[0]):
                raise DocumentError(f"{where}: cannot read the step number {row[0]!r}")
            if int(row[0]) != position:
                raise DocumentError(f"{where}: step {row[0]} out of order, step {position} expected")
            output.append("step " + step_line(section, tables, row, f"{where} (step {position})", reads))
    if not output:
        raise DocumentError("no step tables found (a list-table whose header row is Step, Access, Value, Wait)")
    if sections is not None and found != set(sections):
        missing = ", ".join(sorted(set(sections) - found))
        raise DocumentError(f"no step table in section {missing}")
    return output


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the step list of the operating manual's step tables")
    parser.add_argument("document", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--sections", nargs="+", metavar="NUMBER",
                        help="only the procedures of these sections, for a short run")
    args = parser.parse_args(argv)
    try:
        text = args.document.read_text(encoding="utf-8")
        output = step_list(text, args.sections)
    except (OSError, UnicodeDecodeError) as error:
        print(f"operation_steps: cannot read {args.document}: {error}", file=sys.stderr)
        return 2
    except DocumentError as error:
        print(f"operation_steps: {args.document}: {error}", file=sys.stderr)
        return 1
    steps = sum(line.startswith("step ") for line in output)
    with open(args.output, "w") as handle:
        handle.write(f"# {steps} steps from {args.document.name}, written by scripts/operation_steps.py\n")
        handle.write("\n".join(output) + "\n")
    print(f"operation_steps: {steps} steps in {sum(line.startswith('procedure ') for line in output)} "
          f"procedures written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
