#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# MUTANTS
# A mutant is a patch on one RTL file. It goes into a renamed copy of that module, which only the named
# instance takes. Every other register of the two copies must stay equal, and the mutated one wherever
# equal_when holds in the original. The runs hold test_mode or scan_en at 0, as in functional use (Fowey-MCR
# interface, Pins), and --variant unassumed shows each mutant seen with that pin free.
MUTANTS = {
    "90": {
        "text": "read_valid of port 5's input FIFO never reset",
        "patch": "mutant_90.patch",
        "detectable": "mutant_90_detectable.patch",
        "detectable_text": "read_valid reset to 1",
        "module": "fowey_async_fifo",
        "parent": "fowey_port",
        "instance": "u_in_fifo",
        "scope": "port_arbiter_slice",
        "scope_file": "port_arbiter_slice.sv",
        "parameters": {},
        "modules": ["fowey_sync", "fowey_reset_sync", "fowey_clock_gate", "fowey_async_fifo", "fowey_port_rx",
                    "fowey_port_tx", "fowey_port", "fowey_input_arbiter"],
        "assume": ["!test_mode"],
        "resets": ["rst_n", "link_rst_n"],
        "register": "u_port.u_in_fifo.read_valid",
        "equal_when": "core_rst_n",
    },
    "103": {
        "text": "beat_count of port 6's receiver kept while not running",
        "patch": "mutant_103.patch",
        "detectable": "mutant_103_detectable.patch",
        "detectable_text": "beat_count kept on an idle beat",
        "module": "fowey_port_rx",
        "parent": "fowey_port",
        "instance": "u_rx",
        "scope": "fowey_port",
        "scope_file": None,
        "parameters": {"DATA_WIDTH": 8, "LOCAL": 1, "DEPTH": 4},
        "modules": ["fowey_sync", "fowey_clock_gate", "fowey_async_fifo", "fowey_port_rx", "fowey_port_tx",
                    "fowey_port"],
        "assume": ["!scan_en"],
        "resets": ["link_rst_n", "core_rst_n"],
        "register": "u_rx.beat_count",
        "equal_when": "u_tx.running",
    },
}

REGISTER_CELLS = ("$dff", "$aldff", "$dlatch")


class SurvivorError(Exception):
    pass


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SurvivorError(f"{command[0]} failed, see {log}")


# COPIES OF THE RTL
def make_copies(mutant, patch, out):
    original = out / "original"
    changed = out / "mutant"
    for folder in (original, changed):
        folder.mkdir(parents=True)
        for module in mutant["modules"]:
            source = ROOT / "rtl" / f"{module}.sv"
            if not source.exists():
                raise SurvivorError(f"missing {source}")
            shutil.copy(source, folder)
        if mutant["scope_file"]:
            shutil.copy(HERE / mutant["scope_file"], folder)

    # patch on a copy of the module
    patched = out / "patched" / "rtl"
    patched.mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / f"{mutant['module']}.sv", patched)
    run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(patched.parent), "-i", str(HERE / patch)],
        out / "patch.log")
    mutated = mutant["module"] + "_mutated"
    text = (patched / f"{mutant['module']}.sv").read_text()
    text, count = re.subn(rf"^module {mutant['module']}\b", f"module {mutated}", text, flags=re.M)
    if count != 1:
        raise SurvivorError(f"the patched file does not declare {mutant['module']} once")
    (changed / f"{mutated}.sv").write_text(text)

    # only the named instance takes it
    parent = changed / f"{mutant['parent']}.sv"
    pattern = rf"\b{mutant['module']}(\s*#\s*\((?:[^()]|\([^()]*\))*\))?(\s+{mutant['instance']}\s*\()"
    text, count = re.subn(pattern, rf"{mutated}\1\2", parent.read_text())
    if count != 1:
        raise SurvivorError(f"{parent.name} has {count} instances {mutant['instance']} of {mutant['module']}")
    parent.write_text(text)

    # own module names for the mutant copy
    names = mutant["modules"] + ([mutant["scope"]] if mutant["scope_file"] else [])
    for path in changed.glob("*.sv"):
        text = path.read_text()
        for name in names:
            text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
        path.write_text(text)
    return original, changed


# PORTS AND REGISTERS OF THE SCOPE
def read_scope(mutant, original, out):
    parameters = " ".join(f"-G {name}={value}" for name, value in mutant["parameters"].items())
    files = " ".join(str(path) for path in sorted(original.glob("*.sv")))
    script = (f"read_slang --threads 1 {HERE / 'sg13g2_slgcp_1.sv'} {files} --top {mutant['scope']} {parameters}; "
              f"hierarchy -top {mutant['scope']}; proc; write_json {out / 'scope.json'}")
    run(["yosys", "-q", "-p", script], out / "scope.log")
    module = json.loads((out / "scope.json").read_text())["modules"][mutant["scope"]]

    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    if any(direction not in ("input", "output") for _, direction, _ in ports):
        raise SurvivorError(f"{mutant['scope']} has an inout port")

    wires = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            wires.setdefault(tuple(net["bits"]), []).append(name)

    # Slang names a flop cell after its variable; a latch is named by the deepest wire on its output.
    registers = []
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("$mem"):
            raise SurvivorError(f"memory cell {cell_name} has no register correspondence")
        if "ff" not in cell["type"] and "latch" not in cell["type"]:
            continue
        if cell["type"] not in REGISTER_CELLS:
            raise SurvivorError(f"register cell {cell_name} of unexpected type {cell['type']}")
        candidates = wires.get(tuple(cell["connections"]["Q"]), [])
        declared = cell_name.removeprefix("$driver$")
        if declared in candidates:
            registers.append(declared)
        elif candidates:
            registers.append(max(candidates, key=lambda name: (name.count("."), -len(name))))
        else:
            raise SurvivorError(f"no wire carries the whole output of register cell {cell_name}")
    if mutant["register"] not in registers:
        raise SurvivorError(f"register {mutant['register']} is not in {mutant['scope']}")
    return ports, sorted(registers)


# MITER
# Returns the miter's property lines, so that sby's line numbers can be named.
def write_miter(mutant, ports, registers, kind, assumptions, out):
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    lines = ["// Miter of the original and the mutant, generated for one run.", "module miter ("]
    lines += [f"    input logic [{width - 1}:0] {name}," for name, width in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", "", "    logic initial_step;", "", "    initial_step_source u_initial_step (.y(initial_step));", ""]
    for copy in ("original", "mutant"):
        lines += [f"    logic [{width - 1}:0] {copy}_{name};" for name, width in outputs]
    lines.append("")

    parameters = ", ".join(f".{name}({value})" for name, value in mutant["parameters"].items())
    for copy in ("original", "mutant"):
        module = mutant["scope"] + ("_mutant" if copy == "mutant" else "")
        lines.append(f"    {module} #({parameters}) {copy} (" if parameters else f"    {module} {copy} (")
        connections = [f"        .{name}({name})," for name, _ in inputs]
        connections += [f"        .{name}({copy}_{name})," for name, _ in outputs]
        connections[-1] = connections[-1].rstrip(",")
        lines += connections + ["    );", ""]

    properties = {}

    def add(statement, what):
        lines.append(statement)
        properties[len(lines)] = what

    register = mutant["register"]
    exception = f"!original.{mutant['equal_when']} || original.{register} == mutant.{register}"

    def correspondence(name):
        return exception if name == register else f"original.{name} == mutant.{name}"

    if assumptions:
        lines += ["    // FUNCTIONAL MODE", "    always_comb begin"]
        for text in assumptions:
            add(f"        assume ({text});", f"assumption {text}")
        lines += ["    end", ""]

    # The proof starts from any state that the correspondence allows. The searches start in reset, with
    # equal registers apart from the mutated one, which powers up free.
    lines += ["    // SAME START", "    always_comb begin", "        if (initial_step) begin"]
    if kind == "proof":
        for name in registers:
            add(f"            assume ({correspondence(name)});", f"start {name}")
    else:
        for name in mutant["resets"]:
            add(f"            assume (!{name});", f"start in reset {name}")
        for name in registers:
            if name != register:
                add(f"            assume (original.{name} == mutant.{name});", f"start {name}")
    lines += ["        end", "    end", ""]

    if kind == "live":
        lines += ["    // MUTATION SEEN", "    always_comb begin"]
        add(f"        cover (original.{register} != mutant.{register});", f"{register} differs")
        lines += ["    end", ""]
    else:
        lines += ["    // OUTPUTS", "    always_comb begin"]
        for name, _ in outputs:
            add(f"        assert (original_{name} == mutant_{name});", f"output {name}")
        lines += ["    end", ""]

    if kind == "proof":
        lines += ["    // REGISTER CORRESPONDENCE", "    always_comb begin"]
        for name in registers:
            add(f"        assert ({correspondence(name)});", f"register {name}")
        lines += ["    end", ""]

    lines += ["endmodule", ""]
    (out / "miter.sv").write_text("\n".join(lines))
    return properties


def write_sby(mode, depth, timeout, original, changed, out):
    files = [("initial_step.v", HERE / "initial_step.v"), ("sg13g2_slgcp_1.sv", HERE / "sg13g2_slgcp_1.sv")]
    files += [(f"original/{path.name}", path) for path in sorted(original.glob("*.sv"))]
    files += [(f"mutant/{path.name}", path) for path in sorted(changed.glob("*.sv"))]
    files.append(("miter.sv", out / "miter.sv"))
    sources = " ".join(name for name, _ in files[1:])
    text = f"""[options]
mode {mode}
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc yices

[script]
read_verilog -formal initial_step.v
read_slang --threads 1 {sources} --top miter
prep -top miter

[files]
""" + "".join(f"{name} {path}\n" for name, path in files)
    (out / "miter.sby").write_text(text)


# COUNTEREXAMPLE
# Top-level inputs and the compared outputs of the miter at every step of the trace.
def read_trace(path, outputs):
    names = {}
    depth = 0
    values = []
    step_id = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var":
            if words[4] == "smt_step":
                step_id = words[3]
            elif depth == 1:
                names[words[3]] = words[4]
        elif words[0].startswith("b") and len(words) == 2:
            value, identifier = words[0][1:], words[1]
            if identifier == step_id:
                values.append(dict(values[-1]) if values else {})
            elif identifier in names and values:
                values[-1][names[identifier]] = value
        elif words[0][0] in "01xz" and len(words[0]) > 1 and words[0][1:] in names and values:
            values[-1][names[words[0][1:]]] = words[0][0]
    if not values:
        raise SurvivorError(f"no steps in {path}")

    rows = []
    for step, state in enumerate(values):
        differing = [name for name in outputs if state.get(f"original_{name}") != state.get(f"mutant_{name}")]
        scalars = [f"{name}={value}" for name, value in sorted(state.items())
                   if len(value) == 1 and not name.startswith(("original_", "mutant_"))]
        rows.append(f"step {step:3d}  {' '.join(scalars)}  differ: {', '.join(differing) or '-'}")
    return rows


# RESULT
def read_result(out, properties):
    log = out / "miter" / "logfile.txt"
    if not log.exists():
        raise SurvivorError(f"sby wrote no log in {out / 'miter'}")
    text = log.read_text()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if not done:
        raise SurvivorError(f"no verdict in {log}")
    failed = [(properties.get(int(line), f"miter.sv line {line}"), int(step))
              for line, step in re.findall(r"failed assertion \S+ at miter\.sv:(\d+)\.\S+ step (\d+)", text)]
    reached = [int(step) for step in re.findall(r"Reached cover statement in step (\d+)", text)]
    traces = [out / trace for trace in re.findall(r"(?:counterexample|cover) trace(?: \[\w+\])?: (\S+)", text)]
    induction = re.findall(r"Trying induction in step (\d+)\.\.", text)
    proved = "successful proof by k-induction" in text
    return {"verdict": done[-1], "failed": failed, "reached": reached, "traces": traces, "log": log,
            "induction_step": int(induction[-1]) if proved and induction else None}


def check(name, patch_kind, kind, assumed, depth, timeout, out_root):
    mutant = MUTANTS[name]
    folder = name if patch_kind == "mutant" else f"{name}_{patch_kind}"
    out = out_root / (folder if kind == "proof" else f"{folder}_{kind}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    start = time.time()
    original, changed = make_copies(mutant, mutant["patch"] if patch_kind == "mutant" else mutant["detectable"], out)
    ports, registers = read_scope(mutant, original, out)
    properties = write_miter(mutant, ports, registers, kind, mutant["assume"] if assumed else [], out)
    mode = {"proof": "prove", "live": "cover", "difference": "bmc"}[kind]
    write_sby(mode, depth, timeout, original, changed, out)

    # sby keeps to its own timeout; this one only catches a hung process
    try:
        subprocess.run(["sby", "-f", "miter.sby"], cwd=out, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                       timeout=timeout + 300)
    except subprocess.TimeoutExpired:
        raise SurvivorError(f"sby still running after {timeout + 300} s in {out}")
    result = read_result(out, properties)
    result.update(seconds=time.time() - start, registers=len(registers), out=out, depth=depth)

    if kind == "difference" and result["traces"]:
        outputs = [port for port, direction, _ in ports if direction == "output"]
        rows = read_trace(result["traces"][0], outputs)
        (out / "counterexample.txt").write_text("\n".join(rows) + "\n")
        result["rows"] = rows
    return result


def judge(kind, result):
    depth = result["depth"]
    if kind == "proof":
        if result["verdict"] == "PASS" and result["induction_step"] is not None:
            length = depth - result["induction_step"]
            return True, f"proved, k-induction closed at length {length} (depth {depth})"
        failed = ", ".join(f"{what} at step {step}" for what, step in result["failed"])
        return False, f"not proved ({result['verdict']}{': ' + failed if failed else ''})"
    if kind == "live":
        if result["verdict"] == "PASS" and result["reached"]:
            return True, f"mutated register differs at step {result['reached'][0]}"
        return False, f"mutated register never differs within {depth} steps ({result['verdict']})"
    outputs = [(what, step) for what, step in result["failed"] if what.startswith("output")]
    if result["verdict"] == "FAIL" and outputs and result["traces"]:
        return True, f"different, {outputs[0][0]} at step {outputs[0][1]}"
    return False, f"no difference within {depth} steps ({result['verdict']})"


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of surviving mutants")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "survivors")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), action="append")
    parser.add_argument("--variant", choices=("mutant", "detectable", "unassumed"), default="mutant",
                        help="detectable puts the detectable patches through the proof, which must fail; "
                             "unassumed looks for a difference of the real mutants without the functional-mode "
                             "assumptions")
    parser.add_argument("--depth", type=int, default=4, help="proof depth in formal steps")
    parser.add_argument("--search-depth", type=int, default=40, help="depth of the searches for a difference")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sby run")
    args = parser.parse_args()
    args.out = args.out.resolve()

    for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            print(f"survivors FAIL: {tool} not found")
            return 1

    # PLAN
    # (mutant, patch, kind, assumptions on, depth)
    plan = []
    for name in args.mutant or sorted(MUTANTS, key=int):
        if args.variant == "mutant":
            plan += [(name, "mutant", "proof", True, args.depth),
                     (name, "mutant", "live", True, args.search_depth),
                     (name, "detectable", "difference", True, args.search_depth)]
        elif args.variant == "detectable":
            plan.append((name, "detectable", "proof", True, args.depth))
        else:
            plan.append((name, "mutant", "difference", False, args.search_depth))

    # RUNS
    failed = False
    for name, patch_kind, kind, assumed, depth in plan:
        mutant = MUTANTS[name]
        label = mutant["text"] if patch_kind == "mutant" else mutant["detectable_text"]
        assumptions = ", ".join(mutant["assume"]) if assumed else "none"
        print(f"mutant {name}, {label}: {kind}, assuming {assumptions}", flush=True)
        try:
            result = check(name, patch_kind, kind, assumed, depth, args.timeout, args.out)
        except (SurvivorError, OSError) as error:
            print(f"  FAIL: {error}")
            failed = True
            continue
        good, outcome = judge(kind, result)
        failed = failed or not good
        print(f"  {'ok' if good else 'FAIL'}: {outcome}; {result['registers']} register pairs, "
              f"{result['seconds']:.0f} s, {result['out']}")
        for trace in result["traces"]:
            print(f"  trace {trace}")
        for row in result.get("rows", []):
            print(f"    {row}")

    print("survivors FAIL" if failed else "survivors PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
