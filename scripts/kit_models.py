import os
import re
from pathlib import Path

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)


def write(out, platform=None, names=None):
    """Writes the kit's cell models under every Vt flavour's names.

    The kit ships behavioural models for RVT only. The flavours differ only in
    timing, so the RVT text is repeated under the LVT and SLVT names. With
    names, only those cells (without their flavour) are written.
    """
    platform = Path(platform or Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    folder = platform / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no ASAP7 cell models in {folder}")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    # cells without function, which the kit's models leave out
    physical = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

    if names is not None:
        missing = set(names) - set(modules)
        if missing:
            raise KeyError(f"no ASAP7 cell model for {', '.join(sorted(missing))}")
        modules = {name: text for name, text in modules.items() if name in names}
        physical = []

    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as stream:
        stream.write("`timescale 1ns / 10ps\n\n")
        for text in primitives.values():
            stream.write(text + "\n\n")
        for flavour in ("R", "L", "SL"):
            for text in modules.values():
                stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n\n")
            for name in physical:
                stream.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n\n")
    return out
