#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <mutex>
#include <queue>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using Word = uint64_t;
static const Word ALL = ~Word(0);

// A bit of one is set where the pattern can be 1, of zero where it can be 0, and of both where it is unknown.
struct Value {
    Word one, zero;
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};
static const Value LOW = {0, ALL}, HIGH = {ALL, 0}, UNKNOWN = {ALL, ALL};

struct Operation {
    char code;
    std::vector<int> args;  // >= 0 input, < 0 earlier result -(k + 1)
};
struct Program {
    int inputs;
    std::vector<Operation> operations;
};
struct Node {
    int program, output, first, count;
};
enum SourceKind { PI, PPI, UNKNOWN_SOURCE, CONST0, CONST1 };
struct Source {
    SourceKind kind;
    int net;
};

enum Class {
    PENDING, DETECTED, UNTESTABLE_TIED, UNTESTABLE_BLOCKED, UNTESTABLE_SRAM, UNTESTABLE_UNOBSERVABLE,
    ABORTED, ABORTED_NOT_ATTEMPTED, CLOCK, TEST_CONTROL, SCAN_PATH
};
static const char *CLASS_NAMES[] = {"pending", "detected", "untestable_tied", "untestable_blocked",
                                    "atpg_untestable_state", "atpg_untestable_unobservable", "aborted",
                                    "aborted_not_attempted", "clock", "test_control", "scan_path"};

struct Fault {
    int value;
    int stem = -1;                            // net of an output pin
    std::vector<std::pair<int, int>> branches;  // node and input position of an input pin
    bool unplaced = false;
    Class result = PENDING;
};

// DESIGN
static std::vector<Program> programs;
static std::vector<Source> sources;
static std::vector<Node> nodes;
static std::vector<int> node_inputs;
static std::vector<int> observed_nets;
static std::vector<char> observed;
static std::vector<int> driver;        // node of a net, or -1
static std::vector<int> fanout_start, fanout_list;
static std::vector<Fault> faults;
static std::vector<int> enable_nets;
static int net_count = 0;

[[noreturn]] static void fail(const std::string &message) {
    std::printf("FAIL fault simulator: %s\n", message.c_str());
    std::fflush(stdout);
    std::exit(1);
}

static void expect(std::istream &in, const std::string &word) {
    std::string read;
    if (!(in >> read) || read != word) fail("graph: expected '" + word + "', read '" + read + "'");
}

static void read_graph(const std::string &path) {
    std::ifstream in(path);
    if (!in) fail("no graph " + path);
    int count;
    expect(in, "programs");
    in >> count;
    programs.resize(count);
    for (auto &program : programs) {
        int operations;
        in >> program.inputs >> operations;
        for (int k = 0; k < operations; ++k) {
            Operation operation;
            std::string token;
            in >> token;
            operation.code = token[0];
            while (in >> token && token != ";") {
                int index = std::atoi(token.c_str() + 1);
                if (token[0] == 'i') {
                    if (index >= program.inputs) fail("graph: input index out of range");
                    operation.args.push_back(index);
                } else {
                    if (index >= k) fail("graph: result used before it is made");
                    operation.args.push_back(-(index + 1));
                }
            }
            if (std::string("AOXN01").find(operation.code) == std::string::npos) fail("graph: unknown operation");
            program.operations.push_back(operation);
        }
    }
    expect(in, "nets");
    in >> net_count;
    driver.assign(net_count, -1);
    expect(in, "sources");
    in >> count;
    std::vector<char> driven(net_count, 0);
    for (int k = 0; k < count; ++k) {
        std::string kind;
        Source source;
        in >> kind >> source.net;
        source.kind = kind == "PI" ? PI : kind == "PPI" ? PPI : kind == "X" ? UNKNOWN_SOURCE : kind == "C0" ? CONST0 : CONST1;
        if (kind != "PI" && kind != "PPI" && kind != "X" && kind != "C0" && kind != "C1") fail("graph: source kind " + kind);
        if (driven[source.net]++) fail("graph: net driven twice");
        sources.push_back(source);
    }
    expect(in, "nodes");
    in >> count;
    nodes.resize(count);
    for (int k = 0; k < count; ++k) {
        Node &node = nodes[k];
        in >> node.program >> node.output >> node.count;
        node.first = node_inputs.size();
        if (node.program < 0 || node.program >= (int)programs.size()) fail("graph: program out of range");
        if (programs[node.program].inputs != node.count) fail("graph: input count differs from the program");
        for (int i = 0; i < node.count; ++i) {
            int net;
            in >> net;
            if (!driven[net]) fail("graph: node read before its input is made");
            node_inputs.push_back(net);
        }
        if (driven[node.output]++) fail("graph: net driven twice");
        driver[node.output] = k;
    }
    expect(in, "observed");
    in >> count;
    observed.assign(net_count, 0);
    for (int k = 0; k < count; ++k) {
        int net;
        in >> net;
        if (!driven[net]) fail("graph: observed net is undriven");
        observed[net] = 1;
        observed_nets.push_back(net);
    }
    expect(in, "enables");
    in >> count;
    for (int k = 0; k < count; ++k) {
        int net;
        in >> net;
        if (net < 0 || net >= net_count || !driven[net]) fail("graph: enable net out of range");
        enable_nets.push_back(net);
    }
    expect(in, "faults");
    in >> count;
    std::string line;
    std::getline(in, line);
    faults.resize(count);
    for (int k = 0; k < count; ++k) {
        if (!std::getline(in, line)) fail("graph: fault list ends early");
        std::istringstream fields(line);
        std::string kind, where;
        Fault &fault = faults[k];
        fields >> kind >> fault.value >> where;
        if (kind == "clock") fault.result = CLOCK;
        else if (kind == "test_control") fault.result = TEST_CONTROL;
        else if (kind == "scan_path") fault.result = SCAN_PATH;
        else if (kind != "-") fail("graph: fault class " + kind);
        if (where == "N") {
            if (!(fields >> fault.stem) || fault.stem < 0 || fault.stem >= net_count) fail("graph: fault net out of range");
        } else if (where == "B") {
            std::string site;
            while (fields >> site) {
                int node, position;
                if (std::sscanf(site.c_str(), "%d:%d", &node, &position) != 2 || node < 0 || node >= (int)nodes.size() ||
                    position < 0 || position >= nodes[node].count)
                    fail("graph: fault site " + site);
                fault.branches.push_back({node, position});
            }
        } else if (where == "U") {
            fault.unplaced = true;
        } else {
            fail("graph: fault site kind " + where);
        }
    }

    std::vector<int> counts(net_count + 1, 0);
    for (auto &node : nodes)
        for (int i = 0; i < node.count; ++i) counts[node_inputs[node.first + i] + 1]++;
    for (int n = 0; n < net_count; ++n) counts[n + 1] += counts[n];
    fanout_start = counts;
    fanout_list.assign(counts[net_count], 0);
    std::vector<int> fill(counts.begin(), counts.end() - 1);
    for (int k = 0; k < (int)nodes.size(); ++k)
        for (int i = 0; i < nodes[k].count; ++i) fanout_list[fill[node_inputs[nodes[k].first + i]]++] = k;
}

// EVALUATION
static inline Value run(const Program &program, const Value *in, Value *scratch) {
    int k = 0;
    for (const auto &operation : program.operations) {
        Value result;
        auto arg = [&](int a) -> const Value & { return a >= 0 ? in[a] : scratch[-a - 1]; };
        switch (operation.code) {
        case 'A':
            result = HIGH;
            for (int a : operation.args) {
                result.one &= arg(a).one;
                result.zero |= arg(a).zero;
            }
            break;
        case 'O':
            result = LOW;
            for (int a : operation.args) {
                result.one |= arg(a).one;
                result.zero &= arg(a).zero;
            }
            break;
        case 'X': {
            const Value &a = arg(operation.args[0]), &b = arg(operation.args[1]);
            result.one = (a.one & b.zero) | (a.zero & b.one);
            result.zero = (a.one & b.one) | (a.zero & b.zero);
            break;
        }
        case 'N':
            result = {arg(operation.args[0]).zero, arg(operation.args[0]).one};
            break;
        case '0':
            result = LOW;
            break;
        default:
            result = HIGH;
        }
        scratch[k++] = result;
    }
    return scratch[k - 1];
}

static inline Word detects(const Value &good, const Value &bad) {
    return ((good.one & ~good.zero) & (bad.zero & ~bad.one)) | ((good.zero & ~good.one) & (bad.one & ~bad.zero));
}

// Source values of one batch: 64 patterns, one bit each
struct Batch {
    std::vector<Word> bits;  // per source
    Word valid = ALL;
};

static void simulate_good(const Batch &batch, std::vector<Value> &good) {
    good.assign(net_count, UNKNOWN);
    for (size_t s = 0; s < sources.size(); ++s) {
        const Source &source = sources[s];
        switch (source.kind) {
        case PI:
        case PPI:
            good[source.net] = {batch.bits[s], ~batch.bits[s]};
            break;
        case UNKNOWN_SOURCE:
            good[source.net] = UNKNOWN;
            break;
        case CONST0:
            good[source.net] = LOW;
            break;
        case CONST1:
            good[source.net] = HIGH;
        }
    }
    Value in[64], scratch[64];
    for (auto &node : nodes) {
        for (int i = 0; i < node.count; ++i) in[i] = good[node_inputs[node.first + i]];
        good[node.output] = run(programs[node.program], in, scratch);
    }
}

struct Worker {
    std::vector<Value> bad;
    std::vector<int> stamp, queued;
    int current = 0;
    std::priority_queue<int, std::vector<int>, std::greater<int>> heap;

    Worker() : bad(net_count), stamp(net_count, 0), queued(nodes.size(), 0) {}

    // Patterns of the batch in which the fault shows at an observed net
    Word simulate(const Fault &fault, const std::vector<Value> &good, Word valid) {
        ++current;
        Word found = 0;
        const Value forced = fault.value ? HIGH : LOW;
        auto push_readers = [&](int net) {
            for (int f = fanout_start[net]; f < fanout_start[net + 1]; ++f) {
                int node = fanout_list[f];
                if (queued[node] != current) {
                    queued[node] = current;
                    heap.push(node);
                }
            }
        };
        if (fault.stem >= 0) {
            if (good[fault.stem] == forced) return 0;
            bad[fault.stem] = forced;
            stamp[fault.stem] = current;
            if (observed[fault.stem]) found |= detects(good[fault.stem], forced);
            push_readers(fault.stem);
        } else {
            for (auto &branch : fault.branches) {
                if (queued[branch.first] != current) {
                    queued[branch.first] = current;
                    heap.push(branch.first);
                }
            }
        }
        Value in[64], scratch[64];
        while (!heap.empty()) {
            int k = heap.top();
            heap.pop();
            const Node &node = nodes[k];
            for (int i = 0; i < node.count; ++i) {
                int net = node_inputs[node.first + i];
                in[i] = stamp[net] == current ? bad[net] : good[net];
            }
            for (auto &branch : fault.branches)
                if (branch.first == k) in[branch.second] = forced;
            Value result = run(programs[node.program], in, scratch);
            if (result == good[node.output] || node.output == fault.stem) continue;
            bad[node.output] = result;
            stamp[node.output] = current;
            if (observed[node.output]) found |= detects(good[node.output], result);
            push_readers(node.output);
        }
        return found & valid;
    }
};

// PATTERNS
struct Pattern {
    std::vector<char> bits;  // per source, PI and PPI only meaningful
    std::string origin;
};
static std::vector<Pattern> kept;

static void keep_patterns(const Batch &batch, Word used, const std::string &origin) {
    for (int p = 0; p < 64; ++p) {
        if (!((used >> p) & 1)) continue;
        Pattern pattern;
        pattern.origin = origin;
        pattern.bits.resize(sources.size());
        for (size_t s = 0; s < sources.size(); ++s) pattern.bits[s] = (batch.bits[s] >> p) & 1;
        kept.push_back(pattern);
    }
}

static int threads = 4;

// Fault simulation of one batch against every pending fault in the list, on all threads
static Word simulate_batch(const Batch &batch, const std::vector<int> &targets, std::vector<Worker> &workers,
                           int &newly) {
    std::vector<Value> good;
    simulate_good(batch, good);
    std::vector<Word> masks(targets.size(), 0);
    std::atomic<size_t> next(0);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) {
        pool.emplace_back([&, t]() {
            for (;;) {
                size_t k = next.fetch_add(64);
                if (k >= targets.size()) break;
                for (size_t j = k; j < std::min(k + 64, targets.size()); ++j) {
                    const Fault &fault = faults[targets[j]];
                    if (fault.result != PENDING) continue;
                    masks[j] = workers[t].simulate(fault, good, batch.valid);
                }
            }
        });
    }
    for (auto &thread : pool) thread.join();
    Word used = 0;
    newly = 0;
    for (size_t j = 0; j < targets.size(); ++j) {
        if (!masks[j]) continue;
        Word first = masks[j] & (~masks[j] + 1);
        used |= first;
        faults[targets[j]].result = DETECTED;
        ++newly;
    }
    return used;
}

// CONE AND CNF
struct Cnf {
    int variables = 0;
    std::vector<int> clauses;  // zero-terminated
    int fresh() { return ++variables; }
    void add(std::initializer_list<int> literals) {
        for (int l : literals) clauses.push_back(l);
        clauses.push_back(0);
    }
    void add(const std::vector<int> &literals) {
        for (int l : literals) clauses.push_back(l);
        clauses.push_back(0);
    }
    int constant(bool value) {
        if (!true_variable) {
            true_variable = fresh();
            add({true_variable});
        }
        return value ? true_variable : -true_variable;
    }
    int true_variable = 0;
    // y = AND(xs)
    int conjunction(const std::vector<int> &xs) {
        if (xs.size() == 1) return xs[0];
        int y = fresh();
        std::vector<int> big = {y};
        for (int x : xs) {
            add({-y, x});
            big.push_back(-x);
        }
        add(big);
        return y;
    }
    int disjunction(const std::vector<int> &xs) {
        std::vector<int> negated;
        for (int x : xs) negated.push_back(-x);
        return -conjunction(negated);
    }
    int exclusive(int a, int b) {
        int y = fresh();
        add({-y, a, b});
        add({-y, -a, -b});
        add({y, -a, b});
        add({y, a, -b});
        return y;
    }
};

// A signal in CNF: binary uses one, the three-valued encoding both (one, zero).
struct Literal {
    int one, zero;
};

static Literal encode(Cnf &cnf, const Program &program, const std::vector<Literal> &in, bool three_valued) {
    std::vector<Literal> results;
    for (const auto &operation : program.operations) {
        auto arg = [&](int a) { return a >= 0 ? in[a] : results[-a - 1]; };
        Literal result;
        std::vector<int> ones, zeros;
        switch (operation.code) {
        case 'A':
        case 'O':
            for (int a : operation.args) {
                ones.push_back(arg(a).one);
                if (three_valued) zeros.push_back(arg(a).zero);
            }
            if (operation.code == 'A') {
                result.one = cnf.conjunction(ones);
                result.zero = three_valued ? cnf.disjunction(zeros) : -result.one;
            } else {
                result.one = cnf.disjunction(ones);
                result.zero = three_valued ? cnf.conjunction(zeros) : -result.one;
            }
            break;
        case 'X': {
            Literal a = arg(operation.args[0]), b = arg(operation.args[1]);
            if (three_valued) {
                result.one = cnf.disjunction({cnf.conjunction({a.one, b.zero}), cnf.conjunction({a.zero, b.one})});
                result.zero = cnf.disjunction({cnf.conjunction({a.one, b.one}), cnf.conjunction({a.zero, b.zero})});
            } else {
                result.one = cnf.exclusive(a.one, b.one);
                result.zero = -result.one;
            }
            break;
        }
        case 'N':
            result = {arg(operation.args[0]).zero, arg(operation.args[0]).one};
            break;
        case '0':
            result = {cnf.constant(false), cnf.constant(true)};
            break;
        default:
            result = {cnf.constant(true), cnf.constant(false)};
        }
        results.push_back(result);
    }
    return results.back();
}

enum Verdict { SAT, UNSAT, TIMEOUT, RETRY };

struct SatJob {
    int fault;
    bool three_valued;
    Verdict verdict;
    std::vector<std::pair<int, char>> assignment;  // source index, value
    int justify = -1;                              // net to set to a known 1 instead
    int limit = 0;                                 // observed nets kept, 0 for all
};

static std::string z3_path, out_dir;
static double sat_seconds = 10;

static std::vector<int> source_of_net;

// Good machine over the fan-in of the given nets
static void encode_cone(const std::vector<int> &roots, bool three_valued, Cnf &cnf,
                        std::vector<std::pair<int, int>> &inputs, std::unordered_map<int, Literal> &good) {
    std::vector<char> in_backward(net_count, 0);
    std::vector<int> nets, work = roots;
    while (!work.empty()) {
        int n = work.back();
        work.pop_back();
        if (in_backward[n] || good.count(n)) continue;
        in_backward[n] = 1;
        nets.push_back(n);
        int k = driver[n];
        if (k >= 0)
            for (int i = 0; i < nodes[k].count; ++i) work.push_back(node_inputs[nodes[k].first + i]);
    }
    std::vector<int> cone_nodes;
    for (int n : nets) {
        int s = source_of_net[n];
        if (s < 0) {
            cone_nodes.push_back(driver[n]);
            continue;
        }
        Literal literal;
        switch (sources[s].kind) {
        case PI:
        case PPI: {
            int v = cnf.fresh();
            literal = {v, -v};
            inputs.push_back({s, v});
            break;
        }
        case UNKNOWN_SOURCE:
            if (three_valued) {
                literal = {cnf.constant(true), cnf.constant(true)};
            } else {
                int v = cnf.fresh();
                literal = {v, -v};
            }
            break;
        case CONST0:
            literal = {cnf.constant(false), cnf.constant(true)};
            break;
        default:
            literal = {cnf.constant(true), cnf.constant(false)};
        }
        good[n] = literal;
    }
    std::sort(cone_nodes.begin(), cone_nodes.end());
    std::vector<Literal> in;
    for (int k : cone_nodes) {
        in.clear();
        for (int i = 0; i < nodes[k].count; ++i) in.push_back(good.at(node_inputs[nodes[k].first + i]));
        good[nodes[k].output] = encode(cnf, programs[nodes[k].program], in, three_valued);
    }
}

// With a limit, only the paths to the first observed nets in breadth-first order are kept,
// so an UNSAT answer proves nothing and complete is false.
static void build_cnf(const Fault &fault, bool three_valued, int limit, Cnf &cnf,
                      std::vector<std::pair<int, int>> &inputs, bool &complete) {
    // Forward cone of the site
    std::vector<char> in_forward(nodes.size(), 0);
    std::vector<int> forward, seeds, reached;
    if (fault.stem >= 0) {
        for (int f = fanout_start[fault.stem]; f < fanout_start[fault.stem + 1]; ++f) seeds.push_back(fanout_list[f]);
    } else {
        for (auto &branch : fault.branches) seeds.push_back(branch.first);
    }
    std::vector<int> queue;
    for (int k : seeds)
        if (!in_forward[k]) {
            in_forward[k] = 1;
            queue.push_back(k);
        }
    for (size_t head = 0; head < queue.size(); ++head) {
        int k = queue[head];
        forward.push_back(k);
        int net = nodes[k].output;
        if (observed[net]) reached.push_back(k);
        for (int f = fanout_start[net]; f < fanout_start[net + 1]; ++f) {
            int next = fanout_list[f];
            if (!in_forward[next]) {
                in_forward[next] = 1;
                queue.push_back(next);
            }
        }
    }
    complete = limit <= 0 || (int)reached.size() <= limit;
    if (!complete) {
        std::vector<char> kept(nodes.size(), 0);
        std::vector<int> work(reached.begin(), reached.begin() + limit);
        while (!work.empty()) {
            int k = work.back();
            work.pop_back();
            if (kept[k] || !in_forward[k]) continue;
            kept[k] = 1;
            for (int i = 0; i < nodes[k].count; ++i) {
                int d = driver[node_inputs[nodes[k].first + i]];
                if (d >= 0 && in_forward[d] && !kept[d]) work.push_back(d);
            }
        }
        forward.clear();
        for (int k : queue)
            if (kept[k]) forward.push_back(k);
        std::vector<int> kept_seeds;
        for (int k : seeds)
            if (kept[k]) kept_seeds.push_back(k);
        seeds = kept_seeds;
    }
    std::sort(forward.begin(), forward.end());

    // Good machine over everything the forward cone reads, and the forward cone itself
    std::unordered_map<int, Literal> good, bad;
    std::vector<int> roots;
    if (fault.stem >= 0) roots.push_back(fault.stem);
    for (int k : forward) roots.push_back(nodes[k].output);
    for (int k : seeds) roots.push_back(nodes[k].output);
    encode_cone(roots, three_valued, cnf, inputs, good);
    std::vector<Literal> in;

    // Faulty copy of the forward cone
    Literal forced = fault.value ? Literal{cnf.constant(true), cnf.constant(false)}
                                 : Literal{cnf.constant(false), cnf.constant(true)};
    if (fault.stem >= 0) bad[fault.stem] = forced;
    std::vector<int> differences;
    auto compare = [&](int net) {
        Literal g = good.at(net), b = bad.at(net);
        if (three_valued) {
            differences.push_back(cnf.conjunction({g.one, -g.zero, b.zero, -b.one}));
            differences.push_back(cnf.conjunction({g.zero, -g.one, b.one, -b.zero}));
        } else {
            differences.push_back(cnf.exclusive(g.one, b.one));
        }
    };
    if (fault.stem >= 0 && observed[fault.stem]) compare(fault.stem);
    for (int k : forward) {
        const Node &node = nodes[k];
        if (node.output == fault.stem) continue;
        in.clear();
        for (int i = 0; i < node.count; ++i) {
            int net = node_inputs[node.first + i];
            auto found = bad.find(net);
            in.push_back(found != bad.end() ? found->second : good.at(net));
        }
        for (auto &branch : fault.branches)
            if (branch.first == k) in[branch.second] = forced;
        bad[node.output] = encode(cnf, programs[node.program], in, three_valued);
        if (observed[node.output]) compare(node.output);
    }
    if (differences.empty()) differences.push_back(cnf.constant(false));
    cnf.add(differences);

    // The site must carry the opposite value in the good machine
    Literal site = fault.stem >= 0 ? good.at(fault.stem)
                                   : good.at(node_inputs[nodes[fault.branches[0].first].first + fault.branches[0].second]);
    if (fault.value) {
        cnf.add({site.zero});
        if (three_valued) cnf.add({-site.one});
    } else {
        cnf.add({site.one});
        if (three_valued) cnf.add({-site.zero});
    }
}

static std::atomic<bool> solver_failed(false);
static std::string solver_failure;
static std::mutex failure_lock;

static void solve(SatJob &job, int slot) {
    Cnf cnf;
    std::vector<std::pair<int, int>> inputs;
    bool complete = true;
    if (job.justify >= 0) {
        std::unordered_map<int, Literal> good;
        encode_cone({job.justify}, job.three_valued, cnf, inputs, good);
        cnf.add({good.at(job.justify).one});
        if (job.three_valued) cnf.add({-good.at(job.justify).zero});
    } else {
        build_cnf(faults[job.fault], job.three_valued, job.limit, cnf, inputs, complete);
    }
    std::string base = out_dir + "/sat/" + std::to_string(slot);
    std::string cnf_path = base + ".cnf", answer_path = base + ".out";
    {
        FILE *file = std::fopen(cnf_path.c_str(), "w");
        if (!file) fail("cannot write " + cnf_path);
        size_t clauses = std::count(cnf.clauses.begin(), cnf.clauses.end(), 0);
        std::fprintf(file, "p cnf %d %zu\n", cnf.variables, clauses);
        std::string line;
        for (int literal : cnf.clauses) {
            line += std::to_string(literal);
            if (literal == 0) {
                line += '\n';
                if (line.size() > 1 << 16) {
                    std::fputs(line.c_str(), file);
                    line.clear();
                }
            } else {
                line += ' ';
            }
        }
        std::fputs(line.c_str(), file);
        std::fclose(file);
    }
    char seconds[32];
    std::snprintf(seconds, sizeof seconds, "%d", std::max(1, (int)sat_seconds));
    std::string command = z3_path + " -dimacs -T:" + seconds + " " + cnf_path + " > " + answer_path + " 2>&1";
    int status = std::system(command.c_str());
    std::ifstream answer(answer_path);
    std::string line, verdict;
    std::vector<int> model;
    while (std::getline(answer, line)) {
        if (line.rfind("s ", 0) == 0) verdict = line.substr(2);
        else if (line.rfind("v ", 0) == 0) {
            std::istringstream values(line.substr(2));
            int v;
            while (values >> v) model.push_back(v);
        } else if (line.find("timeout") != std::string::npos || line == "unknown") {
            verdict = "TIMEOUT";
        }
    }
    if (verdict == "SATISFIABLE") {
        std::vector<char> assigned(cnf.variables + 1, 0);
        for (int v : model)
            if (v > 0 && v <= cnf.variables) assigned[v] = 1;
        job.verdict = SAT;
        for (auto &input : inputs) job.assignment.push_back({input.first, assigned[input.second]});
    } else if (verdict == "UNSATISFIABLE") {
        job.verdict = complete ? UNSAT : RETRY;
    } else if (verdict == "TIMEOUT" || verdict == "UNKNOWN") {
        job.verdict = TIMEOUT;
    } else {
        std::lock_guard<std::mutex> guard(failure_lock);
        solver_failed = true;
        solver_failure = "z3 gave no verdict (status " + std::to_string(status) + ") on " + cnf_path;
        job.verdict = TIMEOUT;
    }
}

// MAIN
int main(int argc, char **argv) {
    if (argc < 2) fail("usage: fault_sim GRAPH --out DIR [--z3 PATH] [--threads N] [--seed N] [--batches N] "
                       "[--sat-calls N] [--sat-seconds S]");
    std::string graph_path = argv[1];
    int seed = 1, batches = 64, sat_calls = 4000;
    z3_path = "/usr/bin/z3";
    out_dir = ".";
    for (int a = 2; a + 1 < argc; a += 2) {
        std::string option = argv[a], value = argv[a + 1];
        if (option == "--out") out_dir = value;
        else if (option == "--z3") z3_path = value;
        else if (option == "--threads") threads = std::max(1, std::min(4, std::atoi(value.c_str())));
        else if (option == "--seed") seed = std::atoi(value.c_str());
        else if (option == "--batches") batches = std::atoi(value.c_str());
        else if (option == "--sat-calls") sat_calls = std::atoi(value.c_str());
        else if (option == "--sat-seconds") sat_seconds = std::atof(value.c_str());
        else fail("unknown option " + option);
    }
    auto started = std::chrono::steady_clock::now();
    auto elapsed = [&]() {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    };
    read_graph(graph_path);
    source_of_net.assign(net_count, -1);
    for (size_t s = 0; s < sources.size(); ++s) source_of_net[sources[s].net] = s;
    std::printf("graph: %d nets, %zu sources, %zu nodes, %zu observed, %zu faults\n", net_count, sources.size(),
                nodes.size(), observed_nets.size(), faults.size());

    // STRUCTURAL CLASSES
    // Nets with a path to an observed net, and the constants of the capture setup
    std::vector<char> reaches(net_count, 0);
    for (int n : observed_nets) reaches[n] = 1;
    for (int k = nodes.size() - 1; k >= 0; --k) {
        if (!reaches[nodes[k].output]) continue;
        for (int i = 0; i < nodes[k].count; ++i) reaches[node_inputs[nodes[k].first + i]] = 1;
    }
    Batch unknown_batch;
    unknown_batch.bits.assign(sources.size(), 0);
    std::vector<Value> constants;
    simulate_good(unknown_batch, constants);
    for (size_t s = 0; s < sources.size(); ++s)
        if (sources[s].kind == PI || sources[s].kind == PPI) constants[sources[s].net] = UNKNOWN;
    {
        Value in[64], scratch[64];
        for (auto &node : nodes) {
            for (int i = 0; i < node.count; ++i) in[i] = constants[node_inputs[node.first + i]];
            constants[node.output] = run(programs[node.program], in, scratch);
        }
    }
    auto site_net = [&](const Fault &fault) {
        return fault.stem >= 0 ? fault.stem : node_inputs[nodes[fault.branches[0].first].first + fault.branches[0].second];
    };
    for (auto &fault : faults) {
        if (fault.result != PENDING) continue;
        if (fault.unplaced) {
            fault.result = UNTESTABLE_UNOBSERVABLE;
            continue;
        }
        bool seen = fault.stem >= 0 ? (bool)reaches[fault.stem] : false;
        for (auto &branch : fault.branches) seen = seen || reaches[nodes[branch.first].output];
        if (!seen) {
            fault.result = UNTESTABLE_UNOBSERVABLE;
            continue;
        }
        const Value &constant = constants[site_net(fault)];
        if (constant == (fault.value ? HIGH : LOW)) fault.result = UNTESTABLE_TIED;
    }

    // CLOCK GATE TEMPLATES
    // Random states seldom open a gate whose enable is a wide AND, so each enable is first
    // justified to 1 and some random patterns keep those bits.
    std::system(("mkdir -p " + out_dir + "/sat").c_str());
    std::vector<std::vector<std::pair<int, char>>> templates;
    {
        std::vector<SatJob> jobs;
        for (int net : enable_nets) {
            SatJob job{-1, true, TIMEOUT, {}};
            job.justify = net;
            jobs.push_back(job);
        }
        std::atomic<size_t> next(0);
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t)
            pool.emplace_back([&, t]() {
                for (;;) {
                    size_t k = next.fetch_add(1);
                    if (k >= jobs.size()) break;
                    solve(jobs[k], t);
                }
            });
        for (auto &thread : pool) thread.join();
        if (solver_failed) fail(solver_failure);
        int closed = 0;
        for (auto &job : jobs) {
            if (job.verdict == SAT) templates.push_back(job.assignment);
            else ++closed;
        }
        std::printf("clock gate enables: %zu justified, %d never open or timed out, %.0f s\n", templates.size(), closed,
                    elapsed());
    }

    // RANDOM PATTERNS
    std::vector<int> targets;
    for (size_t f = 0; f < faults.size(); ++f)
        if (faults[f].result == PENDING) targets.push_back(f);
    std::printf("%zu faults to simulate\n", targets.size());
    std::vector<Worker> workers;
    for (int t = 0; t < threads; ++t) workers.emplace_back();
    std::mt19937_64 generator(seed);
    int applied = 0, quiet = 0;
    for (int b = 0; b < batches; ++b) {
        Batch batch;
        batch.bits.resize(sources.size());
        for (auto &word : batch.bits) word = generator();
        // Half the patterns of every batch after the first keep one gate's template
        if (b > 0 && !templates.empty())
            for (int p = 0; p < 64; p += 2) {
                const auto &chosen = templates[generator() % templates.size()];
                for (auto &value : chosen) {
                    if (value.second) batch.bits[value.first] |= Word(1) << p;
                    else batch.bits[value.first] &= ~(Word(1) << p);
                }
            }
        int newly;
        Word used = simulate_batch(batch, targets, workers, newly);
        keep_patterns(batch, used, "random");
        applied += 64;
        targets.erase(std::remove_if(targets.begin(), targets.end(),
                                     [](int f) { return faults[f].result != PENDING; }),
                      targets.end());
        std::printf("batch %d: %d detected, %zu left, %zu patterns kept, %.0f s\n", b, newly, targets.size(),
                    kept.size(), elapsed());
        std::fflush(stdout);
        quiet = newly == 0 ? quiet + 1 : 0;
        if (quiet >= 4 || targets.empty()) break;
    }
    size_t random_kept = kept.size();

    // SAT
    // Each fault is first tried on the paths to its nearest observed nets, in two values
    // with the SRAM outputs free, then with them unknown where the pattern needs their data.
    int calls = 0, sat_patterns = 0, unconfirmed = 0, retries = 0, timeouts = 0;
    const int nearest = 8, round = 256;
    size_t position = 0;
    std::vector<SatJob> waiting;
    auto job_for = [](int fault, bool three_valued, int limit) {
        SatJob job{fault, three_valued, TIMEOUT, {}};
        job.limit = limit;
        return job;
    };
    while (calls < sat_calls && (position < targets.size() || !waiting.empty())) {
        std::vector<SatJob> jobs;
        while ((int)jobs.size() < round && calls + (int)jobs.size() < sat_calls) {
            if (!waiting.empty()) {
                jobs.push_back(waiting.back());
                waiting.pop_back();
            } else if (position < targets.size()) {
                int f = targets[position++];
                if (faults[f].result == PENDING) jobs.push_back(job_for(f, false, nearest));
            } else {
                break;
            }
        }
        if (jobs.empty()) break;
        calls += jobs.size();
        std::atomic<size_t> next(0);
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t)
            pool.emplace_back([&, t]() {
                for (;;) {
                    size_t k = next.fetch_add(1);
                    if (k >= jobs.size()) break;
                    solve(jobs[k], t);
                }
            });
        for (auto &thread : pool) thread.join();
        if (solver_failed) fail(solver_failure);

        std::vector<SatJob *> found;
        for (auto &job : jobs) {
            Fault &fault = faults[job.fault];
            if (fault.result != PENDING) continue;
            if (job.verdict == UNSAT) fault.result = job.three_valued ? UNTESTABLE_SRAM : UNTESTABLE_BLOCKED;
            else if (job.verdict == RETRY) {
                waiting.push_back(job_for(job.fault, job.three_valued, 0));
                ++retries;
            } else if (job.verdict == TIMEOUT) {
                fault.result = ABORTED;
                ++timeouts;
            }
            else found.push_back(&job);
        }
        for (size_t first = 0; first < found.size(); first += 64) {
            size_t count = std::min<size_t>(64, found.size() - first);
            Batch batch;
            batch.bits.resize(sources.size());
            for (auto &word : batch.bits) word = generator();
            for (size_t p = 0; p < count; ++p)
                for (auto &value : found[first + p]->assignment) {
                    if (value.second) batch.bits[value.first] |= Word(1) << p;
                    else batch.bits[value.first] &= ~(Word(1) << p);
                }
            batch.valid = count == 64 ? ALL : (Word(1) << count) - 1;
            std::vector<int> pending;
            for (size_t f = 0; f < faults.size(); ++f)
                if (faults[f].result == PENDING) pending.push_back(f);
            int newly;
            Word used = simulate_batch(batch, pending, workers, newly);
            for (size_t p = 0; p < count; ++p)
                if (faults[found[first + p]->fault].result == DETECTED) used |= Word(1) << p;
            keep_patterns(batch, used, "sat");
            sat_patterns += __builtin_popcountll(used);
            for (size_t p = 0; p < count; ++p) {
                SatJob &job = *found[first + p];
                Fault &fault = faults[job.fault];
                if (fault.result == DETECTED) continue;
                if (job.three_valued) {
                    // The three-valued encoding follows the simulator, so this would be a fault of the tool.
                    fault.result = ABORTED;
                    ++unconfirmed;
                } else {
                    waiting.push_back(job_for(job.fault, true, nearest));
                }
            }
        }
        int left = 0;
        for (auto &fault : faults) left += fault.result == PENDING;
        std::printf("SAT round: %d calls (%d on the whole cone, %d timed out), %zu patterns kept, %d pending, %.0f s\n",
                    calls, retries, timeouts, kept.size(), left, elapsed());
        std::fflush(stdout);
    }
    for (auto &job : waiting)
        if (faults[job.fault].result == PENDING) faults[job.fault].result = ABORTED_NOT_ATTEMPTED;
    for (auto &fault : faults)
        if (fault.result == PENDING) fault.result = ABORTED_NOT_ATTEMPTED;

    // RESULTS
    FILE *out = std::fopen((out_dir + "/result.txt").c_str(), "w");
    if (!out) fail("cannot write the result");
    std::fprintf(out, "PATTERNS %zu\nRANDOM %zu\nSAT_PATTERNS %d\nAPPLIED %d\nSAT_CALLS %d\nWHOLE_CONE %d\nTIMEOUTS %d\n"
                 "UNCONFIRMED %d\nTEMPLATES %zu\nSECONDS %.0f\n", kept.size(), random_kept, sat_patterns, applied, calls,
                 retries, timeouts, unconfirmed, templates.size(), elapsed());
    for (size_t f = 0; f < faults.size(); ++f) std::fprintf(out, "%zu %s\n", f, CLASS_NAMES[faults[f].result]);
    std::fprintf(out, "DONE %zu\n", faults.size());
    std::fclose(out);

    // Patterns with the good machine's captures, unknown as x
    out = std::fopen((out_dir + "/patterns.txt").c_str(), "w");
    if (!out) fail("cannot write the patterns");
    std::vector<Value> good;
    for (size_t first = 0; first < kept.size(); first += 64) {
        size_t count = std::min<size_t>(64, kept.size() - first);
        Batch batch;
        batch.bits.assign(sources.size(), 0);
        for (size_t p = 0; p < count; ++p)
            for (size_t s = 0; s < sources.size(); ++s)
                if (kept[first + p].bits[s]) batch.bits[s] |= Word(1) << p;
        simulate_good(batch, good);
        for (size_t p = 0; p < count; ++p) {
            std::string inputs, state, captured;
            for (size_t s = 0; s < sources.size(); ++s) {
                if (sources[s].kind == PI) inputs += kept[first + p].bits[s] ? '1' : '0';
                if (sources[s].kind == PPI) state += kept[first + p].bits[s] ? '1' : '0';
            }
            for (int n : observed_nets) {
                Word one = (good[n].one >> p) & 1, zero = (good[n].zero >> p) & 1;
                captured += one && zero ? 'x' : one ? '1' : '0';
            }
            std::fprintf(out, "%zu %s %s %s %s\n", first + p, kept[first + p].origin.c_str(), inputs.c_str(),
                         state.c_str(), captured.c_str());
        }
    }
    std::fclose(out);
    std::printf("done: %zu patterns, %d SAT calls, %.0f s\n", kept.size(), calls, elapsed());
    return 0;
}
