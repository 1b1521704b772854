"""The workload run of the testbench on a netlist, as the release's design.json gives it."""

import json
import os
import pathlib
import shlex


def workload_command(root, cells, netlist, work, fail):
    """Write the file list into work; return the simulator command, the bench top and its plusargs."""
    if "CDE_DESIGN" not in os.environ:
        fail("CDE_DESIGN names no design.json")
    design = json.loads((root / os.environ["CDE_DESIGN"]).read_text())
    bench = design["bench"]
    plusargs = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
    if plusargs is None:
        fail("design.json lists no workload run")
    plusargs = shlex.split(plusargs) + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    sources = [cells, *sorted(str(path) for path in (root / "rtl" / "models").glob("*.sv")), netlist]
    sources += [str(root / path) for path in bench["files"]] + [str(root / "scripts" / "power_window.sv")]
    (work / "files.f").write_text("\n".join(str(pathlib.Path(path).resolve()) for path in sources) + "\n")
    simulator = shlex.split(os.environ["CDE_SIM"]) + ["-f", str(work / "files.f")]
    return simulator, bench["top"], plusargs
