"""Reading of flat gate netlists, Liberty areas and LEF sizes for the project's checks."""

import gzip
import re
import sys
from pathlib import Path


class CheckError(Exception):
    """An input that the check cannot read, which fails the check."""


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# NETLIST

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self, instances, ports, assigns):
        self.instances = instances
        self.ports = ports
        self.assigns = assigns


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """The instances, port names and plain assignments of a flat structural Verilog netlist."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, and a flat netlist has one")
    _, header, body = modules[0]
    instances, assigns = [], {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            target, _, source = statement[len("assign"):].partition("=")
            assigns[" ".join(target.split())] = " ".join(source.split())
            continue
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot read the statement '{statement[:60]}'")
        cell, name, body_text = match.groups()
        pins = {strip_escape(pin): " ".join(net.split()) for pin, net in CONNECTION.findall(body_text)}
        instances.append(Instance(cell, strip_escape(name), pins))
    if not instances:
        raise CheckError(f"{path}: the netlist has no instances")
    ports = [strip_escape(word) for word in re.findall(IDENTIFIER, header)]
    return Netlist(instances, ports, assigns)


# CELL CLASSES

def is_flop(cell):
    return re.match(r"(DFF|SDF)\w*_ASAP7", cell) is not None


def is_clock_gate(cell):
    return re.match(r"ICG\w*_ASAP7", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKINV|INV)\w*_ASAP7", cell) is not None


def is_inverter(cell):
    return re.match(r"(CKINV|INV)\w*_ASAP7", cell) is not None


def is_physical(cell):
    return re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7", cell) is not None


def is_standard_cell(cell):
    return "_ASAP7_" in cell


def flavour(cell):
    """RVT, LVT or SLVT from the ASAP7 cell name's ending."""
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    if not match:
        raise CheckError(f"{cell}: not an ASAP7 cell name with a threshold flavour")
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match[1]]


# LIBRARY VIEWS

def read_liberty_areas(paths):
    """{cell: area in um2} of the Liberty files; of two cells of one name the first counts."""
    areas = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", text[match.end():match.end() + 4000])
            if area:
                areas.setdefault(match[1], float(area[1]))
                found += 1
        if not found:
            raise CheckError(f"{path}: no cell with an area")
    return areas


def read_lef_blocks(paths):
    """{macro: area in um2} of the LEF macros of class BLOCK."""
    blocks = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"\bCLASS\s+BLOCK\b", body) and size:
                blocks[name] = float(size[1]) * float(size[2])
    return blocks


def main(run):
    """Runs a check: 0 when it passes, 1 when it fails or cannot read its inputs."""
    try:
        passed = run()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
