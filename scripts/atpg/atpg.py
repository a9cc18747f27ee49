import argparse
import json
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sat  # noqa: E402
from faults import FaultList  # noqa: E402
from frames import X, Frames  # noqa: E402
from fsim import Simulator  # noqa: E402
from model import (CAPTURE_CORE, CAPTURE_LINK, CAPTURE_SPI, KIND_NAMES, RELAXED, RESET, SHIFT, Model,  # noqa: E402
                   NetlistError)

# Fault status, by part of the program that detects the fault, then by the reason it is left out
UNDECIDED, CHAIN, CAPTURE, RESET_PATTERN, SPI, MBIST = range(6)
UNUSED, TIED, BLOCKED, REDUNDANT, UNTESTABLE, ABORTED = range(6, 12)
STATUS_NAMES = ["undecided", "chain", "capture", "reset", "spi", "mbist",
                "unused", "tied", "blocked", "redundant", "untestable", "aborted"]
DETECTED = (CHAIN, CAPTURE, RESET_PATTERN, SPI, MBIST)
REMOVED = (UNUSED, TIED, BLOCKED, REDUNDANT)
TEST_KINDS = (CAPTURE_CORE, CAPTURE_LINK, CAPTURE_SPI, RESET)

# Random patterns per block of 64, by kind, roughly in proportion to each domain's flops
RANDOM_MIX = [CAPTURE_CORE] * 36 + [CAPTURE_LINK] * 20 + [CAPTURE_SPI] * 2 + [RESET] * 6

WORKER = {}


def log(text):
    print(text, flush=True)


class Generator:
    def __init__(self, args):
        self.args = args
        self.start = time.time()
        self.model = Model(args.netlist, args.chains)
        self.frames = Frames(self.model)
        self.faults = FaultList(self.model)
        frames = self.frames
        self.simulator = Simulator(self.model.op, self.model.fanin_start, self.model.fanin, self.model.is_clock,
                                   frames.input_nodes, frames.observe_nodes, frames.observe_kinds,
                                   library=args.library)
        representatives = self.faults.classes
        universe = np.zeros(len(self.faults), dtype=bool)
        np.logical_or.at(universe, self.faults.representative, self.faults.in_universe)
        self.targets = np.array([fault for fault in representatives if universe[fault]], dtype=np.int32)
        self.status = np.full(len(self.faults), UNDECIDED, dtype=np.int8)
        self.detail = {}
        self.patterns = []        # (kind, values)
        self.timing = {}
        log(f"model: {self.model.size} nodes, {len(self.model.flops)} flops, {len(frames.input_nodes)} inputs, "
            f"{len(frames.observe_nodes)} observation points, {len(self.model.chains)} chains of depth up to "
            f"{frames.depth}")
        log(f"faults: {int(self.faults.in_universe.sum())} in the universe, {len(self.targets)} collapsed "
            f"({self.elapsed()})")

    def elapsed(self):
        return f"{time.time() - self.start:.0f} s"

    def open_targets(self):
        return self.targets[self.status[self.targets] == UNDECIDED]

    # STRUCTURAL CLASSES
    def structural(self):
        faults = self.faults
        frames = self.frames
        self.test_mode_constants = faults.constants(frames)
        reach, open_path = faults.observability(self.test_mode_constants, frames.observe_nodes)
        for fault in self.targets:
            node = faults.node[fault]
            stuck = 0 if self.model.is_clock[node] else faults.value[fault]
            if self.test_mode_constants[node] == stuck:
                self.status[fault] = TIED
            elif not reach[node]:
                self.status[fault] = UNUSED
            elif not open_path[node]:
                self.status[fault] = BLOCKED
        self.kind_constants = {kind: faults.constants(frames, kind) for kind in range(6)}
        log("structural: " + ", ".join(f"{STATUS_NAMES[s]} {int((self.status[self.targets] == s).sum())}"
                                       for s in (TIED, UNUSED, BLOCKED)) + f" ({self.elapsed()})")

    # FAULT SIMULATION
    def simulate(self, values, kinds, part_of_kind, keep=True):
        """Fault-simulate patterns against the open faults; credit each detected fault to its first pattern."""
        targets = self.open_targets()
        if len(targets) == 0:
            return 0
        first = np.full(len(targets), -1, dtype=np.int32)
        self.simulator.faults(values, kinds, self.faults.node[targets], self.faults.value[targets], first,
                              threads=self.args.threads)
        hit = first >= 0
        for fault, pattern in zip(targets[hit], first[hit]):
            self.status[fault] = part_of_kind[int(kinds[pattern])]
        if keep:
            useful = np.unique(first[hit])
            for pattern in useful:
                self.patterns.append((int(kinds[pattern]), values[pattern].copy()))
        return int(hit.sum())

    def chain_test(self):
        values, kinds = self.frames.shift_frames(self.args.seed)
        self.shift_values = values
        found = self.simulate(values, kinds, {SHIFT: CHAIN}, keep=False)
        log(f"chain test: {found} collapsed faults detected ({self.elapsed()})")

    def random_patterns(self):
        generator = np.random.default_rng(self.args.seed)
        parts = {kind: (RESET_PATTERN if kind == RESET else CAPTURE) for kind in TEST_KINDS}
        blocks = 0
        quiet = 0
        total = 0
        while blocks < self.args.random_blocks:
            kinds = np.array(RANDOM_MIX, dtype=np.int32)
            values = self.frames.random(generator, kinds)
            found = self.simulate(values, kinds, parts)
            total += found
            blocks += 1
            quiet = quiet + 1 if found < self.args.random_stop * len(self.targets) else 0
            if quiet >= 2:
                break
        log(f"random: {blocks} blocks of 64, {total} collapsed faults detected, {len(self.patterns)} patterns kept "
            f"({self.elapsed()})")

    # DETERMINISTIC GENERATION
    # Test cubes stay open across rounds: a new cube joins the first open cube of its kind that it does not
    # contradict, and cubes are fault-simulated with their unset inputs unknown, so a later merge never loses a
    # detection. They are filled with random bits at the end.
    def deterministic(self):
        observe_kind = dict(zip(self.frames.observe_nodes.tolist(), self.frames.observe_kinds.tolist()))
        WORKER.update(model=self.model, frames=self.frames, constants=self.kind_constants, observe=observe_kind,
                      budget=self.args.budget)
        parts = {kind: (RESET_PATTERN if kind == RESET else CAPTURE) for kind in TEST_KINDS}
        width = len(self.frames.input_nodes)
        self.cube_table = np.full((1024, width), -1, dtype=np.int8)
        self.cube_kinds = np.zeros(0, dtype=np.int32)
        context = multiprocessing.get_context("fork")
        counts = {"tests": 0, "untestable": 0, "aborted": 0, "unconfirmed": 0}
        with context.Pool(self.args.threads) as pool:
            while True:
                targets = self.open_targets()
                targets = targets[[fault not in self.detail for fault in targets]]
                if len(targets) == 0:
                    break
                batch = targets[:self.args.round]
                jobs = [(int(fault), int(self.faults.node[fault]), int(self.faults.value[fault])) for fault in batch]
                results = pool.map(solve, jobs, chunksize=4)
                cubes = []
                for (fault, _, _), (outcome, kind, cube) in zip(jobs, results):
                    self.detail[fault] = outcome
                    if outcome == "test":
                        cubes.append((fault, kind, cube))
                        counts["tests"] += 1
                    else:
                        counts[outcome] += 1
                if cubes:
                    changed = self.merge(cubes)
                    bits = self.cube_table[changed]
                    values = np.where(bits < 0, X, bits).astype(np.uint8)
                    kinds = self.cube_kinds[changed]
                    self.simulate(self.frames.complete(values, kinds), kinds, parts, keep=False)
                    for fault, kind, cube in cubes:
                        if self.status[fault] == UNDECIDED:
                            self.detail[fault] = "aborted"
                            counts["unconfirmed"] += 1
                log(f"deterministic: {len(self.detail)} targeted, {counts}, {len(self.cube_kinds)} cubes, "
                    f"{len(self.open_targets())} open ({self.elapsed()})")
        generator = np.random.default_rng(self.args.seed + 1)
        bits = self.cube_table[:len(self.cube_kinds)]
        fill = generator.integers(0, 2, size=bits.shape, dtype=np.uint8)
        values = np.where(bits < 0, fill, bits).astype(np.uint8)
        values = self.frames.complete(values, self.cube_kinds)
        found = self.simulate(values, self.cube_kinds, parts, keep=False)
        for row in range(len(self.cube_kinds)):
            self.patterns.append((int(self.cube_kinds[row]), values[row]))
        log(f"deterministic: {len(self.cube_kinds)} cubes filled, {found} more faults detected ({self.elapsed()})")

    def merge(self, cubes):
        """Rows of the cube table that changed."""
        changed = set()
        links = self.frames.links
        for fault, kind, cube in cubes:
            cube = dict(cube)
            for dependent, source in links:
                if dependent in cube and source not in cube:
                    cube[source] = cube[dependent]
                if source in cube and dependent not in cube:
                    cube[dependent] = cube[source]
            positions = np.fromiter(cube.keys(), dtype=np.int64)
            bits = np.fromiter(cube.values(), dtype=np.int8)
            rows = np.nonzero(self.cube_kinds == kind)[0]
            target = None
            if len(rows):
                present = self.cube_table[np.ix_(rows, positions)]
                fits = ((present < 0) | (present == bits)).all(axis=1)
                hits = np.nonzero(fits)[0]
                if len(hits):
                    target = int(rows[hits[0]])
            if target is None:
                target = len(self.cube_kinds)
                if target == len(self.cube_table):
                    grown = np.full((2 * target, self.cube_table.shape[1]), -1, dtype=np.int8)
                    grown[:target] = self.cube_table
                    self.cube_table = grown
                self.cube_kinds = np.append(self.cube_kinds, np.int32(kind))
            self.cube_table[target, positions] = bits
            changed.add(target)
        return np.array(sorted(changed), dtype=np.int64)

    # CREDIT RULES AND PROOFS
    def credit_rules(self):
        """Faults that reach SRAM inputs through buffers and inverters only go to the SPI read-back or to MBIST by
        the pin and the value that the pin then sticks at; pins fed by SRAM outputs the same way go to MBIST."""
        model = self.model
        fanout = model.fanouts()
        from model import BUF, NOT
        pin_of = {node: pin.split("[")[0] for _, pin, node, _ in model.sram_pins}
        sram_fed = self.sram_fed()
        # A DOUT register whose scan enable sticks at 1 takes its scan input instead of the SRAM word. MBIST can
        # miss that where the scan input is its own expected bit; the read-back's walking one does not.
        dout_enables = {flop["scan_enable"] for flop in model.flops if flop["data"] in sram_fed}
        for fault in self.open_targets():
            node = int(self.faults.node[fault])
            value = int(self.faults.value[fault])
            stack = [(node, value)]
            seen = {node}
            parts = set()
            while stack:
                current, level = stack.pop()
                if current in pin_of:
                    part = sram_credit(pin_of[current], level)
                    if part is not None:
                        parts.add(part)
                for sink in fanout[current]:
                    if model.op[sink] in (BUF, NOT) and sink not in seen:
                        seen.add(sink)
                        stack.append((sink, level ^ int(model.op[sink] == NOT)))
            if node in dout_enables and value == 1:
                parts.add(SPI)
            if node in sram_fed:
                parts.add(MBIST)
            if parts:
                self.status[fault] = min(parts)
        log(f"credit rules: spi {int((self.status[self.targets] == SPI).sum())}, "
            f"mbist {int((self.status[self.targets] == MBIST).sum())} ({self.elapsed()})")

    def sram_fed(self):
        model = self.model
        fanout = model.fanouts()
        from model import BUF, NOT
        found = set()
        stack = list(model.sram_outputs)
        while stack:
            node = stack.pop()
            for sink in fanout[node]:
                if model.op[sink] in (BUF, NOT) and sink not in found:
                    found.add(sink)
                    stack.append(sink)
        return found

    def proofs(self):
        """Faults without a test: proved redundant with only test_mode fixed, else ATPG-untestable or aborted."""
        open_faults = self.open_targets()
        observe_kind = dict(zip(self.frames.observe_nodes.tolist(), self.frames.observe_kinds.tolist()))
        WORKER.update(model=self.model, frames=self.frames, constants=self.kind_constants, observe=observe_kind,
                      budget=self.args.budget)
        jobs = [(int(fault), int(self.faults.node[fault]), int(self.faults.value[fault])) for fault in open_faults
                if self.detail.get(int(fault)) != "aborted"]
        context = multiprocessing.get_context("fork")
        with context.Pool(self.args.threads) as pool:
            results = pool.map(prove, jobs, chunksize=4)
        for (fault, _, _), outcome in zip(jobs, results):
            self.status[fault] = {"untestable": REDUNDANT, "test": UNTESTABLE, "aborted": ABORTED}[outcome]
        for fault in self.open_targets():
            self.status[fault] = ABORTED
        log("proofs: " + ", ".join(f"{STATUS_NAMES[s]} {int((self.status[self.targets] == s).sum())}"
                                   for s in (REDUNDANT, UNTESTABLE, ABORTED)) + f" ({self.elapsed()})")

    # COMPACTION
    def compact(self):
        """Reverse-order fault simulation drops patterns that detect nothing new, then the kept patterns are
        simulated in program order (captures, then resets) to credit each fault to its part."""
        if not self.patterns:
            return
        tested = self.targets[np.isin(self.status[self.targets], (CAPTURE, RESET_PATTERN))]
        order = sorted(range(len(self.patterns)), key=lambda index: (self.patterns[index][0] == RESET, index))
        kinds = np.array([self.patterns[index][0] for index in order], dtype=np.int32)
        values = np.array([self.patterns[index][1] for index in order], dtype=np.uint8)
        before = len(order)
        reverse = np.arange(len(order))[::-1]
        first = np.full(len(tested), -1, dtype=np.int32)
        self.simulator.faults(values[reverse], kinds[reverse], self.faults.node[tested], self.faults.value[tested],
                              first, threads=self.args.threads)
        if (first < 0).any():
            raise NetlistError(f"{int((first < 0).sum())} faults lost their test in compaction")
        keep = np.sort(reverse[np.unique(first)])
        kinds, values = kinds[keep], values[keep]
        first = np.full(len(tested), -1, dtype=np.int32)
        self.simulator.faults(values, kinds, self.faults.node[tested], self.faults.value[tested], first,
                              threads=self.args.threads)
        if (first < 0).any():
            raise NetlistError(f"{int((first < 0).sum())} faults lost their test after compaction")
        self.status[tested] = np.where(kinds[first] == RESET, RESET_PATTERN, CAPTURE)
        self.first_pattern = dict(zip(tested.tolist(), (first + 1).tolist()))
        self.final_kinds, self.final_values = kinds, values
        log(f"compaction: {before} -> {len(kinds)} patterns "
            f"({int((kinds != RESET).sum())} capture, {int((kinds == RESET).sum())} reset) ({self.elapsed()})")

    # RESULTS
    def spread(self):
        """Every fault takes its class representative's status."""
        return self.status[self.faults.representative]

    def write(self, out):
        out.mkdir(parents=True, exist_ok=True)
        status = self.spread()
        universe = self.faults.in_universe
        with open(out / "faults.tsv", "w") as handle:
            handle.write("fault\tinstance\tpin\tvalue\tclass\tpart\trepresentative\tpattern\n")
            first_pattern = getattr(self, "first_pattern", {})
            for fault in np.nonzero(universe)[0]:
                instance, pin, _ = self.faults.site[fault]
                representative = int(self.faults.representative[fault])
                code = status[fault]
                klass = "detected" if code in DETECTED else STATUS_NAMES[code]
                part = STATUS_NAMES[code] if code in DETECTED else "-"
                pattern = 0 if code == CHAIN else first_pattern.get(representative, -1)
                handle.write(f"{fault}\t{instance}\t{pin}\t{self.faults.value[fault]}\t{klass}\t{part}\t"
                             f"{representative}\t{pattern}\n")
        with open(out / "trees.tsv", "w") as handle:
            handle.write("tree\tinstance\n")
            for port, instances in self.trees().items():
                for instance in instances:
                    handle.write(f"{port}\t{instance}\n")
        masters = {name: master for master, name, _ in self.model.netlist["instances"]}
        groups = {}
        for fault in self.targets:
            code = self.status[fault]
            if code in DETECTED:
                continue
            instance, pin, _ = self.faults.site[fault]
            key = (STATUS_NAMES[code], masters.get(instance, "?"), pin, int(self.faults.value[fault]))
            groups.setdefault(key, []).append(instance)
        with open(out / "groups.tsv", "w") as handle:
            handle.write("class\tcell\tpin\tvalue\tcollapsed\texample\n")
            for key, members in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]), item[0])):
                handle.write("\t".join(str(part) for part in key) + f"\t{len(members)}\t{members[0]}\n")
        summary = self.summary()
        (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
        return summary

    def trees(self):
        """Buffer and inverter trees of the test pins, from the pad's core pin to the loads."""
        model = self.model
        fanout = model.fanouts()
        owner = {node: instance for instance, pin, node, side in model.sites if side == "out"}
        from model import BUF, NOT
        trees = {}
        for port in ("rst_n", "scan_en", "test_mode"):
            start = model.inputs[port]
            seen = {start}
            stack = [start]
            instances = []
            while stack:
                node = stack.pop()
                if node in owner and owner[node] not in instances:
                    instances.append(owner[node])
                for sink in fanout[node]:
                    if model.op[sink] in (BUF, NOT) and sink not in seen:
                        seen.add(sink)
                        stack.append(sink)
            trees[port] = instances
        return trees

    def summary(self):
        status = self.spread()
        universe = self.faults.in_universe
        collapsed = self.status[self.targets]
        counts = {}
        for code, name in enumerate(STATUS_NAMES):
            counts[name] = {"collapsed": int((collapsed == code).sum()),
                            "uncollapsed": int((status[universe] == code).sum())}
        result = {"netlist": str(self.args.netlist), "seed": self.args.seed, "threads": self.args.threads,
                  "faults": {"uncollapsed": int(universe.sum()), "collapsed": len(self.targets)}, "classes": counts}
        for scope in ("collapsed", "uncollapsed"):
            total = result["faults"][scope]
            detected = sum(counts[STATUS_NAMES[code]][scope] for code in DETECTED)
            removed = sum(counts[STATUS_NAMES[code]][scope] for code in REMOVED)
            result[scope] = {"fault_coverage": 100.0 * detected / total,
                             "test_coverage": 100.0 * detected / (total - removed)}
        kinds = getattr(self, "final_kinds", np.zeros(0, dtype=np.int32))
        depth = self.frames.depth
        capture_cycles = int((kinds != RESET).sum()) + 2 * int((kinds == RESET).sum())
        chain_cycles = 2 * depth
        cycles = chain_cycles + (len(kinds) + 1) * depth + capture_cycles + 16
        result["patterns"] = {KIND_NAMES[kind]: int((kinds == kind).sum()) for kind in TEST_KINDS}
        result["patterns"]["total"] = int(len(kinds))
        result["depth"] = depth
        result["test_cycles"] = cycles
        result["test_time_ms"] = cycles * 50e-9 * 1e3
        result["seconds"] = round(time.time() - self.start)
        return result


# SRAM PIN CREDIT
# Software never sets the write and read enables together, and a write that also reads only changes DOUT, which
# nothing takes during a write; so a read enable stuck active shows in neither part. MBIST drives the expected word
# on the BIST data pins during its reads, so a BIST write, read or memory enable stuck active does not show either.
# A BIST enable stuck active takes the port from the read-back. A_DLY changes timing only.
def sram_credit(pin, value):
    if pin == "A_DLY":
        return None
    if pin == "A_REN" and value == 1:
        return None
    if pin in ("A_BIST_WEN", "A_BIST_MEN", "A_BIST_REN") and value == 1:
        return None
    if pin == "A_BIST_EN":
        return SPI if value == 1 else MBIST
    return MBIST if pin.startswith("A_BIST") else SPI


# WORKERS
def solve(job):
    fault, node, value = job
    model = WORKER["model"]
    frames = WORKER["frames"]
    cone = sat.cone_of(model, node)
    outcome = "untestable"
    for kind in TEST_KINDS:
        observe = [point for point in cone if WORKER["observe"].get(point, 0) >> kind & 1]
        if not observe:
            continue
        result, cube = sat.generate(model, frames, kind, WORKER["constants"][kind], node, value, cone, observe,
                                    WORKER["budget"])
        if result == "test":
            return "test", kind, cube
        if result == "aborted":
            outcome = "aborted"
    return outcome, None, None


def prove(job):
    fault, node, value = job
    model = WORKER["model"]
    cone = sat.cone_of(model, node)
    observe = [point for point in cone if WORKER["observe"].get(point, 0) >> RELAXED & 1]
    if not observe:
        return "untestable"
    result, _ = sat.generate(model, WORKER["frames"], RELAXED, WORKER["constants"][RELAXED], node, value, cone,
                             observe, WORKER["budget"])
    return result


def main():
    parser = argparse.ArgumentParser(description="stuck-at test generation for the full-scan netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=20000, help="SAT conflicts per fault and kind")
    parser.add_argument("--round", type=int, default=512, help="faults solved together before simulation")
    parser.add_argument("--random-blocks", type=int, default=200)
    parser.add_argument("--random-stop", type=float, default=0.001,
                        help="fraction of the collapsed faults below which a block's detections are few")
    parser.add_argument("--library", type=Path, default=None)
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not path.is_file():
            sys.exit(f"atpg FAIL: missing {path}")

    generator = Generator(args)
    generator.structural()
    generator.chain_test()
    generator.random_patterns()
    generator.deterministic()
    generator.credit_rules()
    generator.proofs()
    generator.compact()
    summary = generator.write(args.out)
    from stil import write_patterns
    write_patterns(generator, args.out / "patterns.stil")
    log(json.dumps(summary["collapsed"]))
    log(f"atpg done ({generator.elapsed()})")


if __name__ == "__main__":
    main()
