# Cell models for netlist simulation

import os
import re

from netlist import NetlistError

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.DOTALL | re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.DOTALL | re.MULTILINE)


def write_cell_library(model_files, flavours, target):
    """Join the kit's cell models into one file, each primitive once, with a copy of every RVT cell for
    each other threshold flavour named in flavours. The kit models RVT only, and the flavours differ in
    timing alone."""
    primitives = {}
    modules = []
    for path in model_files:
        if not os.path.exists(path):
            raise NetlistError(f"missing cell model file {path}")
        with open(path) as stream:
            text = stream.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.append((match.group(1), match.group(0)))
    if not modules:
        raise NetlistError("the cell model files hold no ASAP7 cell")
    with open(target, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            stream.write(text + "\n\n")
        for name, text in modules:
            stream.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
            for flavour in flavours:
                if flavour == "R":
                    continue
                renamed = re.sub(rf"^module\s+{name}_ASAP7_75t_R\b", f"module {name}_ASAP7_75t_{flavour}", text, count=1,
                                 flags=re.MULTILINE)
                stream.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
    return {name for name, _ in modules}
