"""Run-time copy of the kit's cell models."""

import re
from pathlib import Path


def write_cell_models(folder, output, flavors=("R", "L", "SL")):
    """Copy every RVT cell model under the names of each flavor, with each primitive once.

    The kit ships models of the RVT cells only. The L and SL cells behave alike, and the model
    files repeat the same primitives, which a simulator takes only once.
    Returns the number of cells and primitives, or None where the folder has no models.
    """
    files = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not files:
        return None
    primitives = {}
    modules = []
    for path in files:
        text = path.read_text()
        for name, body in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, f"primitive {name}{body}\n")
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    with Path(output).open("w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.writelines(primitives.values())
        for flavor in flavors:
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module, count=1) + "\n")
    return len(modules), len(primitives)


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_instances(path, module=None):
    """Count the instances of a netlist's module or a DEF's components by master.

    Returns a dictionary from master name to count. Physical-only cells (taps, fillers and
    decaps), which the netlists leave out, are left out of a DEF's count too.
    """
    text = Path(path).read_text()
    masters = {}
    if str(path).endswith(".def"):
        found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not found:
            raise ValueError(f"{path} has no COMPONENTS section")
        names = re.findall(r"^\s*-\s+\S+\s+(\S+)", found.group(1), re.M)
    else:
        bodies = dict(re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M))
        if not bodies:
            raise ValueError(f"{path} has no module")
        if module is None:
            module = next(iter(bodies))
        if module not in bodies:
            raise ValueError(f"{path} has no module {module}")
        names = re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", bodies[module], re.M)
        names = [name for name in names if name not in ("input", "output", "inout", "wire", "assign")]
    for name in names:
        if PHYSICAL_ONLY.match(name):
            continue
        masters[name] = masters.get(name, 0) + 1
    return masters
