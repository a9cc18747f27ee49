from pysat.solvers import Solver

from model import AND, BUF, CONST0, CONST1, CONSTX, INPUT, NAND, NOR, NOT, OR, RELAXED, XNOR, XOR

X = 2
SOLVER = "glucose4"


class Encoder:
    """Clauses of the good machine and of the faulty fan-out cone in one pattern kind, three-valued where an
    unknown can reach, with the same rules as the simulator."""

    def __init__(self, model, frames, kind, constants):
        self.model = model
        self.frames = frames
        self.kind = kind
        self.constants = constants
        self.clauses = []
        self.variables = 1          # variable 1 is true
        self.clauses.append([1])
        self.good = {}
        self.faulty = {}
        self.input_variables = {}

    def new(self):
        self.variables += 1
        return self.variables

    # GATES ON (one, zero) LITERAL PAIRS
    # Literal 1 is true and -1 false. A binary signal has zero == -one.
    def conjunction(self, literals):
        literals = [literal for literal in literals if literal != 1]
        if any(literal == -1 for literal in literals):
            return -1
        literals = sorted(set(literals))
        if not literals:
            return 1
        if any(-literal in literals for literal in literals):
            return -1
        if len(literals) == 1:
            return literals[0]
        result = self.new()
        for literal in literals:
            self.clauses.append([-result, literal])
        self.clauses.append([result] + [-literal for literal in literals])
        return result

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def gate(self, code, inputs):
        if code == BUF:
            return inputs[0]
        if code == NOT:
            return (inputs[0][1], inputs[0][0])
        if code in (AND, NAND):
            binary = all(zero == -one for one, zero in inputs)
            one = self.conjunction([one for one, _ in inputs])
            zero = -one if binary else self.disjunction([zero for _, zero in inputs])
            result = (one, zero)
        elif code in (OR, NOR):
            binary = all(zero == -one for one, zero in inputs)
            one = self.disjunction([one for one, _ in inputs])
            zero = -one if binary else self.conjunction([zero for _, zero in inputs])
            result = (one, zero)
        else:
            result = inputs[0]
            for other in inputs[1:]:
                result = self.exclusive(result, other)
        if code in (NAND, NOR, XNOR):
            result = (result[1], result[0])
        return result

    def exclusive(self, first, second):
        (a1, a0), (b1, b0) = first, second
        if a0 == -a1 and b0 == -b1:
            if abs(a1) == 1 or abs(b1) == 1:
                one = -b1 if a1 == 1 else (b1 if a1 == -1 else (-a1 if b1 == 1 else a1))
                return (one, -one)
            one = self.new()
            self.clauses += [[-one, a1, b1], [-one, -a1, -b1], [one, -a1, b1], [one, a1, -b1]]
            return (one, -one)
        one = self.disjunction([self.conjunction([a1, b0]), self.conjunction([a0, b1])])
        zero = self.disjunction([self.conjunction([a0, b0]), self.conjunction([a1, b1])])
        return (one, zero)

    # GOOD MACHINE
    def good_value(self, root):
        model = self.model
        stack = [root]
        while stack:
            node = stack[-1]
            if node in self.good:
                stack.pop()
                continue
            constant = self.constants[node]
            if constant != X:
                self.good[node] = (1, -1) if constant == 1 else (-1, 1)
                stack.pop()
                continue
            code = model.op[node]
            if code == INPUT:
                position = self.frames.index[node]
                fixed = self.frames.fixed[self.kind][position]
                if fixed == X:
                    self.good[node] = (-1, -1)
                else:
                    variable = self.new()
                    self.input_variables[position] = variable
                    self.good[node] = (variable, -variable)
                stack.pop()
                continue
            if code == CONSTX:
                if self.kind == RELAXED:
                    variable = self.new()
                    self.good[node] = (variable, -variable)
                else:
                    self.good[node] = (-1, -1)
                stack.pop()
                continue
            if code in (CONST0, CONST1):
                self.good[node] = (1, -1) if code == CONST1 else (-1, 1)
                stack.pop()
                continue
            fanin = model.fanin_of(node)
            missing = [int(source) for source in fanin if int(source) not in self.good]
            if missing:
                stack.extend(missing)
                continue
            self.good[node] = self.gate(code, [self.good[int(source)] for source in fanin])
            stack.pop()
        return self.good[root]

    # FAULTY CONE
    def fault(self, site, value, cone, observe):
        model = self.model
        if model.is_clock[site]:
            value = 0
        self.faulty[site] = (1, -1) if value else (-1, 1)
        for node in cone:
            if node == site:
                continue
            fanin = model.fanin_of(node)
            inputs = [self.faulty.get(int(source)) or self.good_value(int(source)) for source in fanin]
            self.faulty[node] = self.gate(model.op[node], inputs)
        differences = []
        for node in observe:
            good_one, good_zero = self.good_value(node)
            faulty_one, faulty_zero = self.faulty[node]
            differences.append(self.disjunction([self.conjunction([good_one, faulty_zero]),
                                                 self.conjunction([good_zero, faulty_one])]))
        detected = self.disjunction(differences)
        self.clauses.append([detected])
        if self.kind != RELAXED:
            for dependent, source in self.frames.links:
                first = self.input_variables.get(dependent)
                second = self.input_variables.get(source)
                if first and second:
                    self.clauses += [[-first, second], [first, -second]]
        return detected


def cone_of(model, site):
    """Fan-out cone of a node in topological order."""
    fanout = model.fanouts()
    seen = {site}
    stack = [site]
    while stack:
        node = stack.pop()
        for sink in fanout[node]:
            if sink not in seen:
                seen.add(sink)
                stack.append(sink)
    return sorted(seen)


def generate(model, frames, kind, constants, site, value, cone, observe, budget):
    """A test for one fault in one kind: ('test', {input: value}), ('untestable', None) or ('aborted', None)."""
    encoder = Encoder(model, frames, kind, constants)
    if encoder.constants[site] == (0 if model.is_clock[site] else value):
        return "untestable", None
    encoder.fault(site, value, cone, observe)
    with Solver(name=SOLVER, bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(budget)
        result = solver.solve_limited()
        if result is None:
            return "aborted", None
        if not result:
            return "untestable", None
        assignment = set(literal for literal in solver.get_model() if literal > 0)
    cube = justify(encoder, assignment, site, observe)
    return "test", cube


def justify(encoder, assignment, site, observe):
    """The inputs that the test needs: traced back from one differing observation point, through one controlling
    input where a gate's output is controlled and through every input otherwise, in both machines."""
    model = encoder.model
    frames = encoder.frames

    def truth(literal):
        if literal == 1:
            return True
        if literal == -1:
            return False
        return (literal in assignment) if literal > 0 else (-literal not in assignment)

    def value(pair):
        if truth(pair[0]):
            return 1
        if truth(pair[1]):
            return 0
        return X

    point = None
    for node in observe:
        good, faulty = value(encoder.good_value(node)), value(encoder.faulty[node])
        if good != X and faulty != X and good != faulty:
            point = node
            break
    if point is None:
        raise RuntimeError("the solver's test shows no difference")
    cube = {}
    seen = set()
    stack = [(point, True), (point, False)]
    while stack:
        node, faulty = stack.pop()
        if not faulty or node not in encoder.faulty:
            faulty = False
        if (node, faulty) in seen:
            continue
        seen.add((node, faulty))
        if faulty and node == site:
            continue
        if encoder.constants[node] != X and not faulty:
            continue
        code = model.op[node]
        pair = encoder.faulty[node] if faulty else encoder.good[node]
        result = value(pair)
        if code == INPUT:
            position = frames.index[node]
            if position in encoder.input_variables:
                cube[position] = result
            continue
        if code in (CONST0, CONST1, CONSTX):
            continue
        fanin = [int(source) for source in model.fanin_of(node)]
        inputs = [(source, value(encoder.faulty[source] if faulty and source in encoder.faulty
                                 else encoder.good[source])) for source in fanin]
        controlling = None
        if code in (AND, NAND):
            controlling = 0
        elif code in (OR, NOR):
            controlling = 1
        chosen = [source for source, bit in inputs if bit == controlling] if controlling is not None else []
        needed = chosen[:1] if chosen else [source for source, _ in inputs]
        stack.extend((source, faulty) for source in needed)
    return cube
