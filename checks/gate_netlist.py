"""Reading of the flow's Verilog netlists, kit cell models and harnesses for gate-level runs."""

import os
import re
import subprocess
import time
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain_name(name):
    """Instance or net name as OpenDB prints it, without the Verilog escape."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def split_connections(body):
    """Pin connections of one instance: {pin: [net bits or constants]}."""
    connections = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(body):
            if body[index] == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        expression = body[match.end():index - 1].strip()
        if expression.startswith("{") and expression.endswith("}"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression] if expression else []
        connections[match.group(1)] = parts
        position = index
    return connections


def read_modules(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(plain_name(match.group(1)))
        body = match.group(2)
        header_end = body.find(";")
        module.ports = [plain_name(port) for port in re.findall(IDENTIFIER, body[:header_end])]
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
            if declaration:
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
                for name in declaration.group(4).split(","):
                    name = plain_name(name)
                    module.directions[name] = declaration.group(1)
                    module.widths[name] = width
                continue
            if re.match(r"^(wire|reg|assign|supply0|supply1|tri)\b", statement):
                continue
            instance = re.match(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
            if instance:
                module.instances.append((instance.group(1), plain_name(instance.group(2)),
                                         split_connections(instance.group(3))))
        modules[module.name] = module
    return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in read_modules(path).items():
            if name in modules:
                raise SystemExit(f"module {name} is defined twice, in {path} and before")
            modules[name] = module
    return modules


# kit cell models

def kit_model_files(platform_dir):
    folder = Path(platform_dir) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing or len(files) < 2:
        raise SystemExit(f"kit cell models missing in {folder}: {missing or 'no asap7sc7p5t_*.v'}")
    return files


def write_cell_models(platform_dir, cell_names, output):
    """Writes the kit's model of each cell named, under its threshold's name (the kit models RVT alone)."""
    bodies = {}
    primitives = {}
    for path in kit_model_files(platform_dir):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*(.*?)^endmodule", text, flags=re.S | re.M):
            bodies.setdefault(match.group(1), match.group(2))
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    missing = []
    for name in sorted(cell_names):
        match = CELL_NAME.match(name)
        kit_name = match.group(1) + KIT_SUFFIX if match else None
        if kit_name not in bodies:
            missing.append(name)
            continue
        lines += ["", "`celldefine", f"module {name} {bodies[kit_name]}endmodule", "`endcelldefine"]
    Path(output).write_text("\n".join(lines) + "\n")
    return missing


def cells_used(modules):
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    return used


def prepare_models(modules, platform_dir, extra_models, output):
    """Cell models for every leaf cell of the netlists; the extra files model the macros."""
    defined = set()
    for path in extra_models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    kit_cells = {cell for cell in cells_used(modules) if cell not in defined}
    missing = write_cell_models(platform_dir, kit_cells, output)
    if missing:
        raise SystemExit(f"no model for cells {', '.join(sorted(missing))}")


def port_bits(module, name):
    width = module.widths[name]
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def harness_connections(module, values, outputs):
    """Named port connections of the design under test, inputs from values, outputs from outputs."""
    lines = []
    for port in module.ports:
        if module.directions.get(port) == "input":
            zero = f"{module.widths[port]}'d0"
            lines.append(f"    .{port}({values.get(port, zero)})")
        elif port in outputs:
            lines.append(f"    .{port}({outputs[port]})")
        else:
            lines.append(f"    .{port}()")
    return ",\n".join(lines)


def run_simulation(simulate, file_list, top, seed, log_path, timeout, plusargs=()):
    """Runs the simulator wrapper on a file list and returns (exit status, seconds, log text)."""
    start = time.monotonic()
    command = [simulate, str(file_list), top, str(seed)] + list(plusargs)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        Path(log_path).write_text(f"{error}\n")
        status = "not run"
    seconds = time.monotonic() - start
    return status, seconds, Path(log_path).read_text(errors="replace")


def simulator_from(argument):
    simulate = argument or os.environ.get("SIMULATE")
    if not simulate:
        raise SystemExit("no simulator wrapper: give --simulate or set SIMULATE")
    return simulate
