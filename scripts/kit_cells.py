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


def instances(path, module=None):
    """Name and master of every instance of a netlist's module or of a DEF's components.

    Physical-only cells (taps, fillers and decaps), which the netlists leave out, are left out
    of a DEF's list too. Escaped names lose their backslashes.
    """
    text = Path(path).read_text()
    if str(path).endswith(".def"):
        found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not found:
            raise ValueError(f"{path} has no COMPONENTS section")
        pairs = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", found.group(1), re.M)
    else:
        bodies = dict(re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M))
        if not bodies:
            raise ValueError(f"{path} has no module")
        if module is None:
            module = next(iter(bodies))
        if module not in bodies:
            raise ValueError(f"{path} has no module {module}")
        pairs = [(name, master) for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(", bodies[module], re.M)
                 if master not in ("input", "output", "inout", "wire", "assign")]
    return [(name.replace("\\", ""), master) for name, master in pairs if not PHYSICAL_ONLY.match(master)]


def count_instances(path, module=None):
    """Count the instances of a netlist's module or a DEF's components by master.

    Returns a dictionary from master name to count, without the physical-only cells.
    """
    masters = {}
    for _, master in instances(path, module):
        masters[master] = masters.get(master, 0) + 1
    return masters
