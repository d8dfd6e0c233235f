import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

FLOW_CORNERS = {"slow": "SS", "fast": "FF"}


# FLOW'S FINAL REPORT
# One line a scene: "timing func_slow: setup WNS 33.6 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps"
def flow_figures(path):
    figures = {}
    pattern = re.compile(r"^timing (\w+)_(\w+): setup WNS (-?[0-9.]+) ps TNS \S+ ps, hold WNS (-?[0-9.]+) ps")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(2) in FLOW_CORNERS:
                mode, corner, setup, hold = match.groups()
                figures[(mode, FLOW_CORNERS[corner])] = {"setup": float(setup), "hold": float(hold)}
    return figures


def run_session(command, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                stderr=subprocess.STDOUT)
    # Messages count only while the constraints are read.
    figures = {}
    warnings = []
    reading = False
    with open(log) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "figure":
                figures[words[1]] = float(words[2])
            elif line.startswith("constraints:"):
                reading = True
            elif line.startswith("constraints read"):
                reading = False
            elif reading and re.match(r"\s*\[?(WARNING|Warning|ERROR|Error)", line):
                warnings.append(line.strip())
    return result.returncode, figures, warnings


def main():
    parser = argparse.ArgumentParser(description="Compare the slack of the generated view constraints "
                                     "with the source constraints and with the flow's final report.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, help="views folder with the netlist, SPEF and sdc/")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--flow-log", required=True)
    parser.add_argument("--source-sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--libs", nargs="+", required=True, help="CORNER=FILES for each corner")
    parser.add_argument("--output", required=True, help="folder for the session logs")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    modes = dict(item.split("=", 1) for item in arguments.source_sdc)
    libraries = dict(item.split("=", 1) for item in arguments.libs)
    os.makedirs(arguments.output, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_sdc_compare.tcl")
    flow = flow_figures(arguments.flow_log)

    # SESSIONS
    # The generated constraints are read by sta with the netlist alone; the
    # source constraints by openroad on the layout, as sign-off reads them.
    sessions = {}
    for mode, source in modes.items():
        for corner, files in libraries.items():
            common = {"COMPARE_TOP": arguments.top, "COMPARE_LIB_FILES": files,
                      "COMPARE_SPEF": os.path.join(arguments.views, f"{arguments.top}_{corner}.spef")}
            sessions[(mode, corner, "views")] = (
                ["sta", "-no_init", "-no_splash", "-exit", script],
                {**common, "COMPARE_KIND": "views",
                 "COMPARE_NETLIST": os.path.join(arguments.views, f"{arguments.top}.v"),
                 "COMPARE_SDC": os.path.join(arguments.views, "sdc", f"{arguments.top}_{mode}_{corner}.sdc")})
            sessions[(mode, corner, "source")] = (
                ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script],
                {**common, "COMPARE_KIND": "source", "COMPARE_LEFS": arguments.lefs,
                 "COMPARE_DEF": arguments.def_file, "COMPARE_SDC": source})
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {key: pool.submit(run_session, command, environment,
                                    os.path.join(arguments.output, "_".join(key) + ".log"))
                   for key, (command, environment) in sessions.items()}
        for key, future in futures.items():
            results[key] = future.result()

    # TABLE
    faults = []
    print(f"{'mode':6} {'corner':6} {'figure':20} {'flow':>9} {'source':>9} {'views':>9}")
    for mode in modes:
        for corner in libraries:
            for reading in ("source", "views"):
                status, figures, warnings = results[(mode, corner, reading)]
                log = os.path.join(arguments.output, f"{mode}_{corner}_{reading}.log")
                if status != 0:
                    faults.append(f"{mode} {corner}: the {reading} session ended with {status}, see {log}")
                if reading == "views" and warnings:
                    faults.append(f"{mode} {corner}: the generated constraints read with "
                                  f"{len(warnings)} warnings, the first '{warnings[0]}'")
            views = results[(mode, corner, "views")][1]
            source = results[(mode, corner, "source")][1]
            figures = ["setup", "hold"] + sorted((set(views) | set(source)) - {"setup", "hold"})
            for figure in figures:
                reference = {"source": source.get(figure)}
                if corner in FLOW_CORNERS.values() and figure in ("setup", "hold"):
                    reference["flow"] = flow.get((mode, corner), {}).get(figure)
                value = views.get(figure)
                cells = [f"{reference[name]:9.2f}" if reference.get(name) is not None else f"{'-':>9}"
                         for name in ("flow", "source")]
                cells.append(f"{value:9.2f}" if value is not None else f"{'-':>9}")
                print(f"{mode:6} {corner:6} {figure:20} {' '.join(cells)}")
                for name, other in reference.items():
                    if other is None:
                        faults.append(f"{mode} {corner} {figure}: no figure from the {name}")
                    elif value is None:
                        faults.append(f"{mode} {corner} {figure}: no figure from the views")
                    elif abs(other - value) > arguments.tolerance:
                        faults.append(f"{mode} {corner} {figure}: views {value:.3f} ps, "
                                      f"{name} {other:.3f} ps")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} figures differ by more than {arguments.tolerance} ps or are missing")
        return 1
    print(f"every figure of the generated constraints is within {arguments.tolerance} ps of the flow's "
          f"and the source constraints'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
