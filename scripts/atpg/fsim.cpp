#include <algorithm>
#include <atomic>
#include <cstdint>
#include <functional>
#include <new>
#include <string>
#include <system_error>
#include <thread>
#include <vector>

namespace {

enum Op : int32_t { INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, OP_COUNT };

const int32_t KINDS = 32;
const int32_t BLOCK = 64;
const int32_t CHUNK = 64;

struct Value {
    uint64_t one;
    uint64_t zero;
};

// List starts of one node sit together, since the fault pass is bound by memory latency. The record after
// a node closes its lists.
struct Node {
    int32_t op;
    int32_t fanin;
    int32_t fanout;
    int32_t obs;
};

struct Model {
    int32_t nodes = 0;
    std::vector<Node> node;
    std::vector<int32_t> fanin;
    std::vector<int32_t> fanout;
    std::vector<int32_t> obs_list;  // observation points by node
    std::vector<uint8_t> is_clock;
    std::vector<int32_t> input_nodes;
    std::vector<int32_t> obs_node;
    std::vector<uint32_t> obs_kinds;
};

struct Block {
    uint64_t valid = 0;
    std::vector<Value> good;
    std::vector<uint64_t> observed;  // patterns in which each point is observed
};

struct Mark {
    uint32_t stored;
    uint32_t queued;
};

struct Scratch {
    std::vector<Value> faulty;
    std::vector<Mark> mark;
    std::vector<int32_t> heap;
    uint32_t epoch = 0;
};

thread_local std::string last_error;

int fail(const std::string &text)
{
    last_error = text;
    return 1;
}

std::string at(const char *what, int64_t index)
{
    return std::string(what) + " " + std::to_string(index);
}

// EVALUATION
template <typename Fetch>
Value evaluate(int32_t op, const int32_t *first, const int32_t *last, Fetch fetch)
{
    switch (op) {
    case CONST0:
        return {0, ~0ull};
    case CONST1:
        return {~0ull, 0};
    case BUF:
        return fetch(*first);
    case NOT: {
        Value a = fetch(*first);
        return {a.zero, a.one};
    }
    case AND:
    case NAND: {
        Value r = {~0ull, 0};
        for (const int32_t *p = first; p != last; ++p) {
            Value a = fetch(*p);
            r.one &= a.one;
            r.zero |= a.zero;
        }
        return op == AND ? r : Value{r.zero, r.one};
    }
    case OR:
    case NOR: {
        Value r = {0, ~0ull};
        for (const int32_t *p = first; p != last; ++p) {
            Value a = fetch(*p);
            r.one |= a.one;
            r.zero &= a.zero;
        }
        return op == OR ? r : Value{r.zero, r.one};
    }
    case XOR:
    case XNOR: {
        Value r = fetch(*first);
        for (const int32_t *p = first + 1; p != last; ++p) {
            Value a = fetch(*p);
            r = {(r.one & a.zero) | (r.zero & a.one), (r.zero & a.zero) | (r.one & a.one)};
        }
        return op == XOR ? r : Value{r.zero, r.one};
    }
    case CONSTX:
    default:
        return {0, 0};
    }
}

// ARGUMENT CHECKS
int check_patterns(const Model &model, int32_t n_pat, const uint8_t *values, const int32_t *kinds)
{
    if (n_pat < 0)
        return fail("negative pattern count");
    if (n_pat == 0)
        return 0;
    if (!kinds || (!values && !model.input_nodes.empty()))
        return fail("missing pattern array");

    int64_t total = int64_t(n_pat) * int64_t(model.input_nodes.size());
    for (int64_t i = 0; i < total; ++i)
        if (values[i] > 2)
            return fail(at("value not 0, 1 or 2 at pattern", i / int64_t(model.input_nodes.size())));

    for (int32_t p = 0; p < n_pat; ++p)
        if (kinds[p] < 0 || kinds[p] >= KINDS)
            return fail(at("kind out of range at pattern", p));
    return 0;
}

// GOOD MACHINE
void simulate_good(const Model &model, const uint8_t *values, const int32_t *kinds, int32_t start,
                   int32_t count, Block &block)
{
    block.valid = count == BLOCK ? ~0ull : (1ull << count) - 1;
    block.good.resize(model.nodes);

    int32_t inputs = int32_t(model.input_nodes.size());
    for (int32_t node : model.input_nodes)
        block.good[node] = {0, 0};
    for (int32_t p = 0; p < count; ++p) {
        const uint8_t *row = values + int64_t(start + p) * inputs;
        uint64_t bit = 1ull << p;
        for (int32_t i = 0; i < inputs; ++i) {
            Value &v = block.good[model.input_nodes[i]];
            if (row[i] == 0)
                v.zero |= bit;
            else if (row[i] == 1)
                v.one |= bit;
        }
    }

    const Node *nodes = model.node.data();
    const int32_t *fanin = model.fanin.data();
    for (int32_t n = 0; n < model.nodes; ++n) {
        if (nodes[n].op == INPUT)
            continue;
        block.good[n] = evaluate(nodes[n].op, fanin + nodes[n].fanin, fanin + nodes[n + 1].fanin,
                                 [&](int32_t i) { return block.good[i]; });
    }

    uint64_t by_kind[KINDS] = {};
    for (int32_t p = 0; p < count; ++p)
        by_kind[kinds[start + p]] |= 1ull << p;
    uint32_t present = 0;
    for (int32_t k = 0; k < KINDS; ++k)
        if (by_kind[k])
            present |= 1u << k;

    block.observed.assign(model.obs_node.size(), 0);
    for (size_t o = 0; o < model.obs_node.size(); ++o) {
        uint32_t kinds_seen = model.obs_kinds[o] & present;
        while (kinds_seen) {
            block.observed[o] |= by_kind[__builtin_ctz(kinds_seen)];
            kinds_seen &= kinds_seen - 1;
        }
    }
}

uint8_t ternary(const Value &v, int32_t p)
{
    if ((v.one >> p) & 1)
        return 1;
    if ((v.zero >> p) & 1)
        return 0;
    return 2;
}

// FAULTY MACHINE
// Returns the patterns of the block that detect the fault. When dropping, the care mask shrinks to the
// patterns ahead of the earliest detection so far, and events outside it are no longer followed.
uint64_t propagate(const Model &model, const Block &block, Scratch &scratch, int32_t site, uint8_t stuck, bool drop)
{
    if (++scratch.epoch == 0) {
        std::fill(scratch.mark.begin(), scratch.mark.end(), Mark{0, 0});
        scratch.epoch = 1;
    }
    uint32_t epoch = scratch.epoch;
    const Node *nodes = model.node.data();
    const Value *good = block.good.data();
    Value *faulty = scratch.faulty.data();
    Mark *mark = scratch.mark.data();
    std::vector<int32_t> &heap = scratch.heap;
    uint64_t care = block.valid;
    uint64_t detected = 0;

    auto differs = [&](int32_t node, const Value &f) {
        return (((f.one ^ good[node].one) | (f.zero ^ good[node].zero)) & care) != 0;
    };

    auto observe = [&](int32_t node, const Value &f) {
        int32_t first = nodes[node].obs;
        int32_t last = nodes[node + 1].obs;
        if (first == last)
            return;
        uint64_t opposite = (good[node].one & f.zero) | (good[node].zero & f.one);
        for (int32_t i = first; i < last; ++i)
            detected |= opposite & block.observed[model.obs_list[i]] & care;
        if (drop && detected)
            care = (detected & (~detected + 1)) - 1;
    };

    auto schedule = [&](int32_t node) {
        for (int32_t i = nodes[node].fanout; i < nodes[node + 1].fanout; ++i) {
            int32_t next = model.fanout[i];
            if (mark[next].queued == epoch)
                continue;
            mark[next].queued = epoch;
            heap.push_back(next);
            std::push_heap(heap.begin(), heap.end(), std::greater<int32_t>());
        }
    };

    // Fault site
    Value forced = (model.is_clock[site] || stuck == 0) ? Value{0, ~0ull} : Value{~0ull, 0};
    if (!differs(site, forced))
        return 0;
    faulty[site] = forced;
    mark[site].stored = epoch;
    observe(site, forced);
    schedule(site);

    // Fan-out cone in node order
    const int32_t *fanin = model.fanin.data();
    auto fetch = [&](int32_t i) { return mark[i].stored == epoch ? faulty[i] : good[i]; };
    while (!heap.empty() && care) {
        std::pop_heap(heap.begin(), heap.end(), std::greater<int32_t>());
        int32_t node = heap.back();
        heap.pop_back();

        Value f = evaluate(nodes[node].op, fanin + nodes[node].fanin, fanin + nodes[node + 1].fanin, fetch);
        if (!differs(node, f))
            continue;
        faulty[node] = f;
        mark[node].stored = epoch;
        observe(node, f);
        schedule(node);
    }
    heap.clear();
    return detected;
}

}  // namespace

// INTERFACE
extern "C" {

const char *fsim_last_error(void)
{
    return last_error.c_str();
}

void *fsim_create(int32_t n_nodes, const int32_t *op, const int32_t *fanin_start, const int32_t *fanin,
                  const uint8_t *is_clock, int32_t n_inputs, const int32_t *input_nodes, int32_t n_obs,
                  const int32_t *obs_node, const uint32_t *obs_kinds)
{
    try {
        // Shape and ops
        if (n_nodes < 0 || n_inputs < 0 || n_obs < 0) {
            fail("negative count");
            return nullptr;
        }
        if (!fanin_start || (n_nodes && (!op || !is_clock)) || (n_inputs && !input_nodes) ||
            (n_obs && (!obs_node || !obs_kinds))) {
            fail("missing model array");
            return nullptr;
        }
        if (fanin_start[0] != 0) {
            fail("fanin_start does not begin at 0");
            return nullptr;
        }
        for (int32_t n = 0; n < n_nodes; ++n) {
            int32_t count = fanin_start[n + 1] - fanin_start[n];
            if (count < 0) {
                fail(at("fanin_start decreases at node", n));
                return nullptr;
            }
            if (op[n] < 0 || op[n] >= OP_COUNT) {
                fail(at("op code out of range at node", n));
                return nullptr;
            }
            bool source = op[n] <= CONSTX;
            bool single = op[n] == BUF || op[n] == NOT;
            if ((source && count != 0) || (single && count != 1) || (!source && count == 0)) {
                fail(at("wrong fan-in count for its op at node", n));
                return nullptr;
            }
        }
        if (n_nodes && !fanin && fanin_start[n_nodes] > 0) {
            fail("missing model array");
            return nullptr;
        }

        // Topological order
        for (int32_t n = 0; n < n_nodes; ++n)
            for (int32_t i = fanin_start[n]; i < fanin_start[n + 1]; ++i)
                if (fanin[i] < 0 || fanin[i] >= n) {
                    fail(at("fan-in not below its gate at node", n));
                    return nullptr;
                }

        // Inputs and observation points
        std::vector<uint8_t> listed(n_nodes, 0);
        for (int32_t i = 0; i < n_inputs; ++i) {
            int32_t node = input_nodes[i];
            if (node < 0 || node >= n_nodes || op[node] != INPUT || listed[node]) {
                fail(at("input_nodes entry is not a distinct INPUT node at position", i));
                return nullptr;
            }
            listed[node] = 1;
        }
        for (int32_t n = 0; n < n_nodes; ++n)
            if (op[n] == INPUT && !listed[n]) {
                fail(at("INPUT node missing from input_nodes:", n));
                return nullptr;
            }
        for (int32_t o = 0; o < n_obs; ++o)
            if (obs_node[o] < 0 || obs_node[o] >= n_nodes) {
                fail(at("observation node out of range at point", o));
                return nullptr;
            }

        Model *model = new Model;
        model->nodes = n_nodes;
        int32_t edges = fanin_start[n_nodes];
        model->node.assign(n_nodes + 1, Node{INPUT, 0, 0, 0});
        for (int32_t n = 0; n <= n_nodes; ++n)
            model->node[n].fanin = fanin_start[n];
        for (int32_t n = 0; n < n_nodes; ++n)
            model->node[n].op = op[n];
        model->fanin.assign(fanin, fanin + edges);
        model->is_clock.assign(is_clock, is_clock + n_nodes);
        model->input_nodes.assign(input_nodes, input_nodes + n_inputs);
        model->obs_node.assign(obs_node, obs_node + n_obs);
        model->obs_kinds.assign(obs_kinds, obs_kinds + n_obs);

        // Fan-out lists
        std::vector<int32_t> fill(n_nodes + 1, 0);
        for (int32_t i = 0; i < edges; ++i)
            ++fill[fanin[i] + 1];
        for (int32_t n = 0; n < n_nodes; ++n)
            fill[n + 1] += fill[n];
        for (int32_t n = 0; n <= n_nodes; ++n)
            model->node[n].fanout = fill[n];
        model->fanout.resize(edges);
        for (int32_t n = 0; n < n_nodes; ++n)
            for (int32_t i = fanin_start[n]; i < fanin_start[n + 1]; ++i)
                model->fanout[fill[fanin[i]]++] = n;

        // Observation points by node
        fill.assign(n_nodes + 1, 0);
        for (int32_t o = 0; o < n_obs; ++o)
            ++fill[obs_node[o] + 1];
        for (int32_t n = 0; n < n_nodes; ++n)
            fill[n + 1] += fill[n];
        for (int32_t n = 0; n <= n_nodes; ++n)
            model->node[n].obs = fill[n];
        model->obs_list.resize(n_obs);
        for (int32_t o = 0; o < n_obs; ++o)
            model->obs_list[fill[obs_node[o]]++] = o;
        return model;
    } catch (const std::bad_alloc &) {
        fail("out of memory");
        return nullptr;
    }
}

void fsim_free(void *model)
{
    delete static_cast<Model *>(model);
}

int fsim_good(void *handle, int32_t n_pat, const uint8_t *values, const int32_t *kinds, uint8_t *obs_out)
{
    if (!handle)
        return fail("null model");
    const Model &model = *static_cast<const Model *>(handle);
    if (check_patterns(model, n_pat, values, kinds))
        return 1;
    if (n_pat && !model.obs_node.empty() && !obs_out)
        return fail("missing output array");

    try {
        Block block;
        int32_t points = int32_t(model.obs_node.size());
        for (int32_t start = 0; start < n_pat; start += BLOCK) {
            int32_t count = std::min(BLOCK, n_pat - start);
            simulate_good(model, values, kinds, start, count, block);
            for (int32_t p = 0; p < count; ++p)
                for (int32_t o = 0; o < points; ++o)
                    obs_out[int64_t(start + p) * points + o] = ternary(block.good[model.obs_node[o]], p);
        }
    } catch (const std::bad_alloc &) {
        return fail("out of memory");
    }
    return 0;
}

int fsim_nodes(void *handle, int32_t n_pat, const uint8_t *values, const int32_t *kinds, int32_t n_sel,
               const int32_t *sel, uint8_t *out)
{
    if (!handle)
        return fail("null model");
    const Model &model = *static_cast<const Model *>(handle);
    if (check_patterns(model, n_pat, values, kinds))
        return 1;
    if (n_sel < 0)
        return fail("negative selection count");
    if (n_sel && (!sel || (n_pat && !out)))
        return fail("missing selection or output array");
    for (int32_t s = 0; s < n_sel; ++s)
        if (sel[s] < 0 || sel[s] >= model.nodes)
            return fail(at("selected node out of range at position", s));

    try {
        Block block;
        for (int32_t start = 0; start < n_pat; start += BLOCK) {
            int32_t count = std::min(BLOCK, n_pat - start);
            simulate_good(model, values, kinds, start, count, block);
            for (int32_t p = 0; p < count; ++p)
                for (int32_t s = 0; s < n_sel; ++s)
                    out[int64_t(start + p) * n_sel + s] = ternary(block.good[sel[s]], p);
        }
    } catch (const std::bad_alloc &) {
        return fail("out of memory");
    }
    return 0;
}

int fsim_faults(void *handle, int32_t n_pat, const uint8_t *values, const int32_t *kinds, int32_t n_faults,
                const int32_t *fault_node, const uint8_t *fault_value, int32_t *first_detect, int32_t *detect_count,
                int32_t count_all, int32_t threads)
{
    if (!handle)
        return fail("null model");
    const Model &model = *static_cast<const Model *>(handle);
    if (check_patterns(model, n_pat, values, kinds))
        return 1;
    if (n_faults < 0)
        return fail("negative fault count");
    if (threads < 1)
        return fail("thread count below 1");
    if (n_faults && (!fault_node || !fault_value || !first_detect))
        return fail("missing fault array");
    for (int32_t i = 0; i < n_faults; ++i) {
        if (fault_node[i] < 0 || fault_node[i] >= model.nodes)
            return fail(at("fault node out of range at fault", i));
        if (fault_value[i] > 1)
            return fail(at("stuck value not 0 or 1 at fault", i));
        if (first_detect[i] < -1)
            return fail(at("first_detect below -1 at fault", i));
    }

    bool drop = count_all == 0;
    try {
        // Faults by site, so that neighbouring faults share cached cones
        std::vector<int32_t> active;
        for (int32_t i = 0; i < n_faults; ++i)
            if (first_detect[i] < 0)
                active.push_back(i);
        auto by_site = [&](int32_t a, int32_t b) { return fault_node[a] < fault_node[b]; };
        std::stable_sort(active.begin(), active.end(), by_site);

        int32_t workers = std::min<int64_t>(threads, (int64_t(active.size()) + CHUNK - 1) / CHUNK);
        workers = std::max(workers, 1);
        // The queue is reserved whole here, since a worker thread must not allocate.
        std::vector<Scratch> scratch(workers);
        for (Scratch &s : scratch) {
            s.faulty.resize(model.nodes);
            s.mark.assign(model.nodes, Mark{0, 0});
            s.heap.reserve(model.nodes);
        }

        Block block;
        for (int32_t start = 0; start < n_pat && !active.empty(); start += BLOCK) {
            int32_t count = std::min(BLOCK, n_pat - start);
            simulate_good(model, values, kinds, start, count, block);

            // Faults by chunks
            std::atomic<size_t> next(0);
            auto work = [&](Scratch &s) {
                for (;;) {
                    size_t first = next.fetch_add(CHUNK);
                    if (first >= active.size())
                        return;
                    size_t last = std::min(first + CHUNK, active.size());
                    for (size_t a = first; a < last; ++a) {
                        int32_t i = active[a];
                        uint64_t bits = propagate(model, block, s, fault_node[i], fault_value[i], drop);
                        if (!bits)
                            continue;
                        if (first_detect[i] < 0)
                            first_detect[i] = start + __builtin_ctzll(bits);
                        if (!drop && detect_count)
                            detect_count[i] += __builtin_popcountll(bits);
                    }
                }
            };
            int32_t running = std::min<int64_t>(workers, (int64_t(active.size()) + CHUNK - 1) / CHUNK);
            // A thread that cannot be started is left out, since the results do not depend on the thread count.
            std::vector<std::thread> pool;
            try {
                for (int32_t t = 1; t < running; ++t)
                    pool.emplace_back(work, std::ref(scratch[t]));
            } catch (const std::system_error &) {
            }
            work(scratch[0]);
            for (std::thread &thread : pool)
                thread.join();

            if (drop) {
                auto detected = [&](int32_t i) { return first_detect[i] >= 0; };
                active.erase(std::remove_if(active.begin(), active.end(), detected), active.end());
            }
        }
    } catch (const std::exception &error) {
        return fail(std::string("fault simulation failed: ") + error.what());
    }
    return 0;
}

}  // extern "C"
