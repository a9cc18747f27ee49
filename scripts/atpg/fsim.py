import ctypes
import os
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
DEFAULT_LIBRARY = ROOT / "build" / "atpg" / "libfsim.so"


class FaultSimulatorError(RuntimeError):
    pass


def contiguous(data, dtype, name, ndim=1):
    original = np.asarray(data)
    array = np.ascontiguousarray(original, dtype=dtype)
    if array.ndim != ndim:
        raise ValueError(f"{name} must have {ndim} dimension(s), not {array.ndim}")
    if array.size and not np.array_equal(array, original):
        raise ValueError(f"{name} does not fit {np.dtype(dtype).name}")
    return array


def in_place(array, length, name):
    if not isinstance(array, np.ndarray) or array.dtype != np.int32 or not array.flags.c_contiguous:
        raise TypeError(f"{name} must be a contiguous numpy int32 array, updated in place")
    if not array.flags.writeable or array.shape != (length,):
        raise ValueError(f"{name} must be a writable array of {length} entries")
    return array


def pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Simulator:
    def __init__(self, op, fanin_start, fanin, is_clock, input_nodes, obs_node, obs_kinds, library=None):
        path = Path(library or os.environ.get("FSIM_LIBRARY") or DEFAULT_LIBRARY)
        if not path.is_file():
            raise FileNotFoundError(f"fault simulator library {path} not found, "
                                    f"build it with make -f scripts/atpg/atpg.mk build/atpg/libfsim.so")
        self.model = None
        self.library = ctypes.CDLL(str(path))

        # Prototypes
        handle = ctypes.c_void_p
        array = ctypes.c_void_p
        count = ctypes.c_int32
        self.library.fsim_last_error.restype = ctypes.c_char_p
        self.library.fsim_last_error.argtypes = []
        self.library.fsim_create.restype = handle
        self.library.fsim_create.argtypes = [count, array, array, array, array, count, array, count, array, array]
        self.library.fsim_free.restype = None
        self.library.fsim_free.argtypes = [handle]
        self.library.fsim_good.restype = ctypes.c_int
        self.library.fsim_good.argtypes = [handle, count, array, array, array]
        self.library.fsim_nodes.restype = ctypes.c_int
        self.library.fsim_nodes.argtypes = [handle, count, array, array, count, array, array]
        self.library.fsim_faults.restype = ctypes.c_int
        self.library.fsim_faults.argtypes = [handle, count, array, array, count, array, array, array, array,
                                             count, count]

        # Model
        op = contiguous(op, np.int32, "op")
        fanin_start = contiguous(fanin_start, np.int32, "fanin_start")
        fanin = contiguous(fanin, np.int32, "fanin")
        is_clock = contiguous(is_clock, np.uint8, "is_clock")
        input_nodes = contiguous(input_nodes, np.int32, "input_nodes")
        obs_node = contiguous(obs_node, np.int32, "obs_node")
        obs_kinds = contiguous(obs_kinds, np.uint32, "obs_kinds")
        nodes = len(op)
        if len(fanin_start) != nodes + 1 or len(is_clock) != nodes:
            raise ValueError("fanin_start must have one entry more than op, and is_clock as many")
        if len(fanin) < fanin_start[-1]:
            raise ValueError("fanin is shorter than fanin_start says")
        if len(obs_kinds) != len(obs_node):
            raise ValueError("obs_kinds and obs_node differ in length")
        self.inputs = len(input_nodes)
        self.points = len(obs_node)
        self.model = self.library.fsim_create(nodes, pointer(op), pointer(fanin_start), pointer(fanin),
                                              pointer(is_clock), self.inputs, pointer(input_nodes),
                                              self.points, pointer(obs_node), pointer(obs_kinds))
        if not self.model:
            raise FaultSimulatorError(f"fsim_create: {self.error()}")

    def __del__(self):
        if getattr(self, "model", None):
            self.library.fsim_free(self.model)
            self.model = None

    def error(self):
        return self.library.fsim_last_error().decode()

    def check(self, name, status):
        if status != 0:
            raise FaultSimulatorError(f"{name}: {self.error()}")

    def patterns(self, values, kinds):
        values = contiguous(values, np.uint8, "values", ndim=2)
        kinds = contiguous(kinds, np.int32, "kinds")
        if values.shape[1] != self.inputs or len(kinds) != values.shape[0]:
            raise ValueError(f"values must be patterns x {self.inputs} inputs with one kind per pattern")
        return values, kinds

    def good(self, values, kinds):
        values, kinds = self.patterns(values, kinds)
        result = np.zeros((len(kinds), self.points), dtype=np.uint8)
        self.check("fsim_good", self.library.fsim_good(self.model, len(kinds), pointer(values), pointer(kinds),
                                                       pointer(result)))
        return result

    def nodes(self, values, kinds, selected):
        values, kinds = self.patterns(values, kinds)
        selected = contiguous(selected, np.int32, "selected")
        result = np.zeros((len(kinds), len(selected)), dtype=np.uint8)
        self.check("fsim_nodes", self.library.fsim_nodes(self.model, len(kinds), pointer(values), pointer(kinds),
                                                         len(selected), pointer(selected), pointer(result)))
        return result

    def faults(self, values, kinds, fault_nodes, fault_values, first_detect, detect_count=None, count_all=False,
               threads=8):
        values, kinds = self.patterns(values, kinds)
        fault_nodes = contiguous(fault_nodes, np.int32, "fault_nodes")
        fault_values = contiguous(fault_values, np.uint8, "fault_values")
        faults = len(fault_nodes)
        if len(fault_values) != faults:
            raise ValueError("fault_nodes and fault_values differ in length")
        first_detect = in_place(first_detect, faults, "first_detect")
        counts = None
        if detect_count is not None:
            counts = pointer(in_place(detect_count, faults, "detect_count"))
        self.check("fsim_faults", self.library.fsim_faults(self.model, len(kinds), pointer(values), pointer(kinds),
                                                           faults, pointer(fault_nodes), pointer(fault_values),
                                                           pointer(first_detect), counts, int(bool(count_all)),
                                                           int(threads)))
        return first_detect
