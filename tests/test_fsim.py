import random
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "atpg"))
from fsim import FaultSimulatorError, Simulator  # noqa: E402

INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR = range(12)
X = 2


# REFERENCE SIMULATOR
def invert(value):
    return X if value == X else 1 - value


def evaluate(op, inputs):
    if op == CONST0:
        return 0
    if op == CONST1:
        return 1
    if op == CONSTX:
        return X
    if op == BUF:
        return inputs[0]
    if op == NOT:
        return invert(inputs[0])
    if op in (AND, NAND):
        value = 0 if 0 in inputs else 1 if all(v == 1 for v in inputs) else X
        return value if op == AND else invert(value)
    if op in (OR, NOR):
        value = 1 if 1 in inputs else 0 if all(v == 0 for v in inputs) else X
        return value if op == OR else invert(value)
    value = inputs[0]
    for v in inputs[1:]:
        value = X if X in (value, v) else value ^ v
    return value if op == XOR else invert(value)


class Reference:
    def __init__(self, model):
        self.model = model
        self.fanins = [model["fanin"][model["fanin_start"][n]:model["fanin_start"][n + 1]]
                       for n in range(len(model["op"]))]
        self.fanouts = [[] for _ in model["op"]]
        for n, inputs in enumerate(self.fanins):
            for i in set(inputs):
                self.fanouts[i].append(n)

    def cone(self, site):
        reached = set()
        stack = [site]
        while stack:
            for n in self.fanouts[stack.pop()]:
                if n not in reached:
                    reached.add(n)
                    stack.append(n)
        return sorted(reached)

    def simulate(self, pattern):
        values = [X] * len(self.model["op"])
        for node, value in zip(self.model["input_nodes"], pattern):
            values[node] = value
        for n, op in enumerate(self.model["op"]):
            if op != INPUT:
                values[n] = evaluate(op, [values[i] for i in self.fanins[n]])
        return values

    def simulate_fault(self, good, site, stuck, cone):
        values = list(good)
        values[site] = 0 if self.model["is_clock"][site] else stuck
        for n in cone:
            values[n] = evaluate(self.model["op"][n], [values[i] for i in self.fanins[n]])
        return values

    def detects(self, kind, good, faulty, points):
        for node, observed in points:
            if (observed >> kind) & 1 and X not in (good[node], faulty[node]) and good[node] != faulty[node]:
                return True
        return False

    def faults(self, values, kinds, faults):
        goods = [self.simulate(row) for row in values.tolist()]
        first_detect = []
        detect_count = []
        for site, stuck in faults:
            cone = self.cone(site)
            reached = set(cone) | {site}
            points = [(node, observed) for node, observed in zip(self.model["obs_node"], self.model["obs_kinds"])
                      if node in reached]
            hits = [p for p, good in enumerate(goods)
                    if self.detects(kinds[p], good, self.simulate_fault(good, site, stuck, cone), points)]
            first_detect.append(hits[0] if hits else -1)
            detect_count.append(len(hits))
        return first_detect, detect_count


# MODELS
def flatten(op, fanins, is_clock, obs):
    fanin_start = [0]
    for inputs in fanins:
        fanin_start.append(fanin_start[-1] + len(inputs))
    return {
        "op": op,
        "fanin_start": fanin_start,
        "fanin": [i for inputs in fanins for i in inputs],
        "is_clock": is_clock,
        "input_nodes": [n for n, code in enumerate(op) if code == INPUT],
        "obs_node": [node for node, _ in obs],
        "obs_kinds": [kinds for _, kinds in obs],
    }


def random_model(seed, nodes=250, inputs=24):
    rng = random.Random(seed)
    op = []
    fanins = []
    for n in range(nodes):
        if n < inputs:
            code = INPUT
        elif rng.random() < 0.04:
            code = rng.choices([CONST0, CONST1, CONSTX], weights=[2, 2, 1])[0]
        else:
            code = rng.choice([BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR])
        size = 0 if code <= CONSTX else 1 if code in (BUF, NOT) else rng.choice([1, 2, 2, 2, 3, 4])

        # Mostly recent fan-ins for depth, with repeats allowed
        sources = [max(0, n - 1 - int(rng.expovariate(1 / 12))) if rng.random() < 0.8 else rng.randrange(n)
                   for _ in range(size)]
        op.append(code)
        fanins.append(sources)

    is_clock = [1 if rng.random() < 0.05 else 0 for _ in range(nodes)]
    obs = [(rng.randrange(nodes // 2, nodes), rng.randrange(1, 16)) for _ in range(48)]
    obs += [(rng.randrange(nodes), rng.randrange(16)) for _ in range(8)]
    obs.append((obs[0][0], 1 << 3))
    model = flatten(op, fanins, is_clock, obs)

    # Input order differs from node order
    rng.shuffle(model["input_nodes"])
    return model


def random_patterns(seed, count, inputs):
    rng = random.Random(seed)
    values = [[rng.choices([0, 1, X], weights=[47, 47, 6])[0] for _ in range(inputs)] for _ in range(count)]
    kinds = [rng.randrange(4) for _ in range(count)]
    return np.array(values, dtype=np.uint8), np.array(kinds, dtype=np.int32)


def simulator(model):
    return Simulator(model["op"], model["fanin_start"], model["fanin"], model["is_clock"], model["input_nodes"],
                     model["obs_node"], model["obs_kinds"])


# HAND MODEL
class HandModel(unittest.TestCase):
    # c = AND(a, b), d = NOT(c), d observed in kind 0 only
    model = flatten([INPUT, INPUT, AND, NOT], [[], [], [0, 1], [2]], [0, 0, 0, 0], [(3, 1)])
    values = np.array([[0, X], [X, 1], [0, 1], [1, 1], [0, 1]], dtype=np.uint8)
    kinds = np.array([0, 0, 1, 0, 0], dtype=np.int32)

    def test_good(self):
        result = simulator(self.model).good(self.values, self.kinds)
        self.assertEqual(result[:, 0].tolist(), [1, X, 1, 0, 1])

    def test_nodes(self):
        result = simulator(self.model).nodes(self.values, self.kinds, [2, 0])
        self.assertEqual(result.tolist(), [[0, 0], [X, X], [0, 0], [1, 1], [0, 0]])

    def test_faults(self):
        # Only pattern 4 shows a/1, since pattern 0 has b=X, pattern 1 has a=X and pattern 2 is of kind 1.
        fault_nodes = [0, 0, 1, 1, 2, 2, 3, 3]
        fault_values = [1, 0, 1, 0, 1, 0, 1, 0]
        expected_first = [4, 3, -1, 3, 0, 3, 3, 0]
        expected_count = [1, 1, 0, 1, 2, 1, 1, 2]
        fsim = simulator(self.model)
        first = np.full(8, -1, dtype=np.int32)
        fsim.faults(self.values, self.kinds, fault_nodes, fault_values, first, threads=1)
        self.assertEqual(first.tolist(), expected_first)

        first = np.full(8, -1, dtype=np.int32)
        count = np.zeros(8, dtype=np.int32)
        fsim.faults(self.values, self.kinds, fault_nodes, fault_values, first, count, count_all=True, threads=1)
        self.assertEqual(first.tolist(), expected_first)
        self.assertEqual(count.tolist(), expected_count)

    def test_clock_stuck_at_one(self):
        # g = AND(clk, en) is a clock gate, so clk/1 shows only where the good clock pulses (pattern 1).
        model = flatten([INPUT, INPUT, AND], [[], [], [0, 1]], [1, 0, 1], [(2, 1)])
        values = np.array([[0, 1], [1, 1]], dtype=np.uint8)
        kinds = np.zeros(2, dtype=np.int32)
        first = np.full(4, -1, dtype=np.int32)
        simulator(model).faults(values, kinds, [0, 0, 2, 2], [1, 0, 1, 0], first, threads=1)
        self.assertEqual(first.tolist(), [1, 1, 1, 1])

    def test_skip_detected(self):
        first = np.array([7, -1], dtype=np.int32)
        count = np.array([5, 0], dtype=np.int32)
        simulator(self.model).faults(self.values, self.kinds, [3, 3], [0, 0], first, count, count_all=True)
        self.assertEqual(first.tolist(), [7, 0])
        self.assertEqual(count.tolist(), [5, 2])


# RANDOM MODELS
class RandomModels(unittest.TestCase):
    # A plain assertEqual would spend minutes diffing these long lists on a failure.
    def assertSame(self, actual, expected, what):
        actual = np.asarray(actual)
        expected = np.asarray(expected)
        self.assertEqual(actual.shape, expected.shape, what)
        wrong = np.argwhere(actual != expected)
        if len(wrong):
            where = tuple(wrong[0])
            self.fail(f"{what}: {len(wrong)} of {expected.size} differ, first at {list(map(int, where))}: "
                      f"{actual[where]} against {expected[where]}")

    @classmethod
    def setUpClass(cls):
        cls.cases = []
        for seed in (1, 2):
            model = random_model(seed)
            values, kinds = random_patterns(seed, 140, len(model["input_nodes"]))
            faults = [(n, v) for n in range(len(model["op"])) for v in (0, 1)]
            first, count = Reference(model).faults(values, kinds, faults)
            cls.cases.append((model, values, kinds, faults, first, count))

    def test_good_values(self):
        for model, values, kinds, *_ in self.cases:
            self.assertEqual(set(model["op"]), set(range(12)))
            reference = Reference(model)
            expected = [reference.simulate(row) for row in values.tolist()]
            fsim = simulator(model)
            everything = fsim.nodes(values, kinds, range(len(model["op"])))
            self.assertSame(everything, expected, "values by pattern and node")
            observed = [[row[n] for n in model["obs_node"]] for row in expected]
            self.assertSame(fsim.good(values, kinds), observed, "values by pattern and observation point")

    def test_first_detect(self):
        for model, values, kinds, faults, expected, _ in self.cases:
            self.assertGreater(sum(f >= 64 for f in expected), 0)
            self.assertGreater(expected.count(-1), 0)
            for threads in (1, 3):
                first = np.full(len(faults), -1, dtype=np.int32)
                simulator(model).faults(values, kinds, [f[0] for f in faults], [f[1] for f in faults], first,
                                        threads=threads)
                self.assertSame(first, expected, f"first_detect on {threads} threads")

    def test_detect_count(self):
        for model, values, kinds, faults, expected_first, expected_count in self.cases:
            for threads in (1, 3):
                first = np.full(len(faults), -1, dtype=np.int32)
                count = np.zeros(len(faults), dtype=np.int32)
                simulator(model).faults(values, kinds, [f[0] for f in faults], [f[1] for f in faults], first,
                                        count, count_all=True, threads=threads)
                self.assertSame(first, expected_first, f"first_detect on {threads} threads")
                self.assertSame(count, expected_count, f"detect_count on {threads} threads")


# REJECTED ARGUMENTS
class Rejections(unittest.TestCase):
    def test_fanin_not_topological(self):
        with self.assertRaisesRegex(FaultSimulatorError, "fan-in not below its gate at node 2"):
            simulator(flatten([INPUT, INPUT, AND, NOT], [[], [], [0, 3], [2]], [0] * 4, [(3, 1)]))
        with self.assertRaisesRegex(FaultSimulatorError, "fan-in not below its gate at node 1"):
            simulator(flatten([INPUT, NOT], [[], [1]], [0] * 2, [(1, 1)]))

    def test_bad_op(self):
        with self.assertRaisesRegex(FaultSimulatorError, "op code out of range"):
            simulator(flatten([INPUT, 12], [[], [0]], [0] * 2, [(1, 1)]))

    def test_bad_patterns(self):
        fsim = simulator(HandModel.model)
        with self.assertRaisesRegex(FaultSimulatorError, "value not 0, 1 or 2"):
            fsim.good(np.array([[0, 3]], dtype=np.uint8), [0])
        with self.assertRaisesRegex(FaultSimulatorError, "kind out of range"):
            fsim.good(np.array([[0, 1]], dtype=np.uint8), [32])
        with self.assertRaisesRegex(FaultSimulatorError, "stuck value not 0 or 1"):
            fsim.faults(np.array([[0, 1]], dtype=np.uint8), [0], [0], [2], np.full(1, -1, dtype=np.int32))


if __name__ == "__main__":
    unittest.main()
