// Three-valued parallel-pattern fault simulator for the capture model written by atpg.py.
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <queue>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

enum Type { FREE, XSOURCE, CONST0, CONST1, BUF, NOT, AND, OR, MUX };

typedef uint64_t Word;
const Word ALL = ~Word(0);

struct Model {
    std::vector<int> type;
    std::vector<int> fanin_start, fanin;
    std::vector<int> fanout_start, fanout;
    std::vector<int> inputs;
    std::vector<int> observe;
    std::vector<char> observed;
    std::vector<int> fault_node;
    std::vector<int> fault_value;
    std::vector<int> fault_initial;  // transition fault: frame-1 node that must hold the stuck value
    std::vector<int> fault_second;   // stuck-at fault in both frames: the frame-1 copy of the site
    int size() const { return (int)type.size(); }
};

static void fail(const std::string &message) {
    std::cerr << "faultsim: " << message << "\n";
    std::exit(1);
}

static std::ifstream open_input(const std::string &path) {
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    return in;
}

static void expect(std::istream &in, const char *word, int &count) {
    std::string token;
    if (!(in >> token) || token != word || !(in >> count)) fail(std::string("expected section ") + word);
}

static Model read_model(const std::string &path) {
    std::ifstream in = open_input(path);
    Model m;
    int nodes;
    expect(in, "nodes", nodes);
    m.type.resize(nodes);
    m.fanin_start.resize(nodes + 1);
    for (int i = 0; i < nodes; i++) {
        int type, count;
        if (!(in >> type >> count)) fail("model ends early");
        m.type[i] = type;
        m.fanin_start[i] = (int)m.fanin.size();
        for (int k = 0; k < count; k++) {
            int source;
            in >> source;
            if (source < 0 || source >= i) fail("model is not in topological order");
            m.fanin.push_back(source);
        }
    }
    m.fanin_start[nodes] = (int)m.fanin.size();
    int count;
    expect(in, "inputs", count);
    m.inputs.resize(count);
    for (auto &node : m.inputs) in >> node;
    expect(in, "observe", count);
    m.observe.resize(count);
    m.observed.assign(nodes, 0);
    for (auto &node : m.observe) {
        in >> node;
        m.observed[node] = 1;
    }
    expect(in, "faults", count);
    m.fault_node.resize(count);
    m.fault_value.resize(count);
    for (int i = 0; i < count; i++) in >> m.fault_node[i] >> m.fault_value[i];
    if (!in) fail("model ends early");
    std::string section;
    while (in >> section) {
        int length;
        if (!(in >> length) || length != count) fail("section " + section + " does not match the fault list");
        std::vector<int> *target = section == "initial" ? &m.fault_initial
                                 : section == "second"  ? &m.fault_second : nullptr;
        if (!target) fail("unknown model section " + section);
        target->resize(count);
        for (auto &node : *target)
            if (!(in >> node) || node < 0 || node >= nodes) fail("bad node in section " + section);
    }

    // Fan-out lists
    std::vector<int> degree(nodes + 1, 0);
    for (int source : m.fanin) degree[source + 1]++;
    for (int i = 0; i < nodes; i++) degree[i + 1] += degree[i];
    m.fanout_start = degree;
    m.fanout.resize(m.fanin.size());
    std::vector<int> fill(degree.begin(), degree.end() - 1);
    for (int i = 0; i < nodes; i++)
        for (int k = m.fanin_start[i]; k < m.fanin_start[i + 1]; k++) m.fanout[fill[m.fanin[k]]++] = i;
    return m;
}

// Pattern sets hold one character per model input: '0', '1'
typedef std::vector<std::string> Patterns;

static Patterns read_patterns(const std::string &path, size_t width) {
    std::ifstream in = open_input(path);
    Patterns patterns;
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        if (line.size() != width) fail("pattern of " + std::to_string(line.size()) + " bits for " +
                                       std::to_string(width) + " inputs in " + path);
        patterns.push_back(line);
    }
    return patterns;
}

struct Values {
    std::vector<Word> high, low;  // known one, known zero
    void resize(int n) {
        high.assign(n, 0);
        low.assign(n, 0);
    }
};

template <typename Get>
static inline void evaluate(const Model &m, int node, Get get, Word &high, Word &low) {
    int begin = m.fanin_start[node], end = m.fanin_start[node + 1];
    Word h, l;
    switch (m.type[node]) {
    case BUF:
        get(m.fanin[begin], high, low);
        return;
    case NOT:
        get(m.fanin[begin], low, high);
        return;
    case AND:
        high = ALL;
        low = 0;
        for (int k = begin; k < end; k++) {
            get(m.fanin[k], h, l);
            high &= h;
            low |= l;
        }
        return;
    case OR:
        high = 0;
        low = ALL;
        for (int k = begin; k < end; k++) {
            get(m.fanin[k], h, l);
            high |= h;
            low &= l;
        }
        return;
    case MUX: {
        Word sh, sl, ah, al, bh, bl;
        get(m.fanin[begin], sh, sl);
        get(m.fanin[begin + 1], ah, al);
        get(m.fanin[begin + 2], bh, bl);
        high = (sl & ah) | (sh & bh) | (ah & bh);
        low = (sl & al) | (sh & bl) | (al & bl);
        return;
    }
    default:
        fail("evaluate called on a source");
    }
}

static void good_simulation(const Model &m, const Patterns &patterns, size_t first, Values &good, Word &valid) {
    int n = m.size();
    valid = 0;
    for (int i = 0; i < n; i++) {
        switch (m.type[i]) {
        case CONST0: good.high[i] = 0; good.low[i] = ALL; break;
        case CONST1: good.high[i] = ALL; good.low[i] = 0; break;
        case FREE:
        case XSOURCE: good.high[i] = 0; good.low[i] = 0; break;
        default: break;
        }
    }
    for (size_t bit = 0; bit < 64 && first + bit < patterns.size(); bit++) {
        const std::string &pattern = patterns[first + bit];
        valid |= Word(1) << bit;
        for (size_t k = 0; k < m.inputs.size(); k++) {
            int node = m.inputs[k];
            if (pattern[k] == '1') good.high[node] |= Word(1) << bit;
            else good.low[node] |= Word(1) << bit;
        }
    }
    for (int i = 0; i < n; i++) {
        if (m.type[i] <= CONST1) continue;
        evaluate(m, i, [&](int s, Word &h, Word &l) { h = good.high[s]; l = good.low[s]; }, good.high[i],
                 good.low[i]);
    }
}

// Scratch space of one thread for the faulty machine
struct Faulty {
    std::vector<Word> high, low;
    std::vector<int> stamp;
    int current = 0;
    std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
    explicit Faulty(int n) : high(n), low(n), stamp(n, -1) {}
};

// Returns the patterns of the block that detect the fault
static Word simulate_fault(const Model &m, const Values &good, Word valid, int fault, Faulty &f) {
    int site = m.fault_node[fault];
    int second = m.fault_second.empty() ? -1 : m.fault_second[fault];
    Word forced_high = m.fault_value[fault] ? ALL : 0;
    Word forced_low = ~forced_high;
    Word active = (m.fault_value[fault] ? good.low[site] : good.high[site]) & valid;
    if (second >= 0) active |= (m.fault_value[fault] ? good.low[second] : good.high[second]) & valid;
    Word launched = valid;
    if (!m.fault_initial.empty()) {
        int initial = m.fault_initial[fault];
        launched = (m.fault_value[fault] ? good.high[initial] : good.low[initial]) & valid;
        active &= launched;
    }
    if (!active) return 0;
    f.current++;
    Word detected = 0;
    for (int forced : {site, second}) {
        if (forced < 0) continue;
        f.stamp[forced] = f.current;
        f.high[forced] = forced_high;
        f.low[forced] = forced_low;
        if (m.observed[forced])
            detected |= ((good.high[forced] & forced_low) | (good.low[forced] & forced_high)) & valid;
        for (int k = m.fanout_start[forced]; k < m.fanout_start[forced + 1]; k++) f.queue.push(m.fanout[k]);
    }
    auto get = [&](int s, Word &h, Word &l) {
        if (f.stamp[s] == f.current) {
            h = f.high[s];
            l = f.low[s];
        } else {
            h = good.high[s];
            l = good.low[s];
        }
    };
    int last = -1;
    while (!f.queue.empty()) {
        int node = f.queue.top();
        f.queue.pop();
        if (node == last || node == site || node == second) continue;
        last = node;
        Word h, l;
        evaluate(m, node, get, h, l);
        if (h == good.high[node] && l == good.low[node]) continue;
        f.stamp[node] = f.current;
        f.high[node] = h;
        f.low[node] = l;
        if (m.observed[node]) detected |= ((good.high[node] & l) | (good.low[node] & h)) & valid;
        for (int k = m.fanout_start[node]; k < m.fanout_start[node + 1]; k++) f.queue.push(m.fanout[k]);
    }
    return detected & launched;
}

struct Status {
    std::vector<int> first;  // first detecting pattern, or -1
};

static Status read_status(const std::string &path, size_t faults) {
    Status status;
    status.first.assign(faults, -1);
    if (path == "-") return status;
    std::ifstream in = open_input(path);
    for (size_t i = 0; i < faults; i++)
        if (!(in >> status.first[i])) fail("status ends early in " + path);
    return status;
}

static void write_status(const std::string &path, const Status &status) {
    std::ofstream out(path);
    for (int value : status.first) out << value << "\n";
    if (!out) fail("cannot write " + path);
}

// Simulates a block of up to 64 patterns against every undetected fault, on several threads
static void simulate_block(const Model &m, const Values &good, Word valid, std::vector<int> &undetected,
                           std::vector<Word> &detections, int threads, std::vector<Faulty> &scratch) {
    detections.assign(undetected.size(), 0);
    std::atomic<size_t> next(0);
    auto work = [&](int thread) {
        for (;;) {
            size_t start = next.fetch_add(256);
            if (start >= undetected.size()) return;
            size_t end = std::min(undetected.size(), start + 256);
            for (size_t i = start; i < end; i++)
                detections[i] = simulate_fault(m, good, valid, undetected[i], scratch[thread]);
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
    for (auto &thread : pool) thread.join();
}

static int lowest_bit(Word word) { return __builtin_ctzll(word); }

// Fault-simulates the patterns in order with fault dropping. Returns, per pattern, the faults it detects first.
static std::vector<int> grade(const Model &m, const Patterns &patterns, Status &status, int threads, size_t offset) {
    std::vector<int> firsts(patterns.size(), 0);
    std::vector<int> undetected;
    for (size_t i = 0; i < status.first.size(); i++)
        if (status.first[i] < 0) undetected.push_back((int)i);
    Values good;
    good.resize(m.size());
    std::vector<Faulty> scratch;
    for (int t = 0; t < threads; t++) scratch.emplace_back(m.size());
    std::vector<Word> detections;
    for (size_t first = 0; first < patterns.size() && !undetected.empty(); first += 64) {
        Word valid;
        good_simulation(m, patterns, first, good, valid);
        simulate_block(m, good, valid, undetected, detections, threads, scratch);
        std::vector<int> left;
        for (size_t i = 0; i < undetected.size(); i++) {
            if (detections[i]) {
                int pattern = (int)first + lowest_bit(detections[i]);
                status.first[undetected[i]] = (int)offset + pattern;
                firsts[pattern]++;
            } else {
                left.push_back(undetected[i]);
            }
        }
        undetected.swap(left);
    }
    return firsts;
}

// RANDOM PATTERNS
// Each input line of the weights file gives the probability of a one; a line "onehot A B P" makes inputs A and B
// (indices into the input list) exclusive, with A chosen at probability P.
struct Weights {
    std::vector<double> one;
    std::vector<std::pair<std::pair<int, int>, double>> onehot;
};

static Weights read_weights(const std::string &path, size_t inputs) {
    std::ifstream in = open_input(path);
    Weights w;
    w.one.assign(inputs, 0.5);
    std::string word;
    while (in >> word) {
        if (word == "onehot") {
            int a, b;
            double p;
            in >> a >> b >> p;
            w.onehot.push_back({{a, b}, p});
        } else {
            int index = std::atoi(word.c_str());
            double p;
            in >> p;
            if (index < 0 || (size_t)index >= inputs) fail("weight for input " + word);
            w.one[index] = p;
        }
    }
    return w;
}

static std::string random_pattern(const Weights &w, std::mt19937_64 &rng) {
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::string pattern(w.one.size(), '0');
    for (size_t k = 0; k < w.one.size(); k++) pattern[k] = uniform(rng) < w.one[k] ? '1' : '0';
    for (auto &group : w.onehot) {
        bool first = uniform(rng) < group.second;
        pattern[group.first.first] = first ? '1' : '0';
        pattern[group.first.second] = first ? '0' : '1';
    }
    return pattern;
}

static void write_patterns(const std::string &path, const Patterns &patterns) {
    std::ofstream out(path);
    for (auto &p : patterns) out << p << "\n";
    if (!out) fail("cannot write " + path);
}

static void write_counts(const std::string &path, const std::vector<int> &counts) {
    std::ofstream out(path);
    for (int value : counts) out << value << "\n";
    if (!out) fail("cannot write " + path);
}

// LOW-POWER FILL
// The fill specification names the capture selects, the primary inputs, the chains in shift order from scan_in
// (each flop's input index and whether it holds the complement of the bit that scan_in carries), and every clock
// gate with its enable node, the capture select of its root, and the bits that close it and that open it (with
// the gates above it).
struct Gate {
    int node, select;
    std::vector<std::pair<int, char>> close, open;
    std::vector<int> cone;
};

struct FillSpec {
    int core = -1, reg = -1;
    std::vector<int> ports;
    std::vector<std::vector<std::pair<int, int>>> chains;
    std::vector<Gate> gates;
    std::vector<int> input_of;
};

static void expect_word(std::istream &in, const char *word) {
    std::string token;
    if (!(in >> token) || token != word) fail(std::string("fill specification: expected ") + word);
}

static std::vector<std::pair<int, char>> read_bits(std::istream &in) {
    int count;
    in >> count;
    std::vector<std::pair<int, char>> bits(count);
    for (auto &bit : bits) {
        int value;
        in >> bit.first >> value;
        bit.second = value ? '1' : '0';
    }
    return bits;
}

static FillSpec read_fill(const std::string &path, const Model &m) {
    std::ifstream in = open_input(path);
    FillSpec spec;
    int count;
    expect_word(in, "select");
    in >> spec.core >> spec.reg;
    expect(in, "ports", count);
    spec.ports.resize(count);
    for (auto &index : spec.ports) in >> index;
    expect(in, "chains", count);
    spec.chains.resize(count);
    for (auto &chain : spec.chains) {
        int length;
        expect(in, "chain", length);
        chain.resize(length);
        for (auto &element : chain) in >> element.first >> element.second;
    }
    expect(in, "gates", count);
    spec.gates.resize(count);
    std::vector<char> seen(m.size(), 0);
    for (auto &gate : spec.gates) {
        expect_word(in, "gate");
        in >> gate.node >> gate.select;
        gate.close = read_bits(in);
        gate.open = read_bits(in);
        if (!in || gate.node < 0 || gate.node >= m.size()) fail("fill specification ends early or names a bad node");
        std::vector<int> stack{gate.node};
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (seen[node]) continue;
            seen[node] = 1;
            gate.cone.push_back(node);
            for (int k = m.fanin_start[node]; k < m.fanin_start[node + 1]; k++) stack.push_back(m.fanin[k]);
        }
        for (int node : gate.cone) seen[node] = 0;
        std::sort(gate.cone.begin(), gate.cone.end());
    }
    spec.input_of.assign(m.size(), -1);
    for (size_t k = 0; k < m.inputs.size(); k++) spec.input_of[m.inputs[k]] = (int)k;
    return spec;
}

// Three-valued value of a gate's enable under a cube: '0', '1' or 'X'
static char enable_value(const Model &m, const FillSpec &spec, const Gate &gate, const std::string &cube,
                         std::vector<char> &value) {
    for (int node : gate.cone) {
        int begin = m.fanin_start[node], end = m.fanin_start[node + 1];
        char v = 'X';
        switch (m.type[node]) {
        case FREE: v = spec.input_of[node] >= 0 ? cube[spec.input_of[node]] : 'X'; break;
        case XSOURCE: v = 'X'; break;
        case CONST0: v = '0'; break;
        case CONST1: v = '1'; break;
        case BUF: v = value[m.fanin[begin]]; break;
        case NOT: v = value[m.fanin[begin]] == 'X' ? 'X' : value[m.fanin[begin]] == '1' ? '0' : '1'; break;
        case AND:
        case OR: {
            char control = m.type[node] == AND ? '0' : '1';
            bool unknown = false;
            v = control == '0' ? '1' : '0';
            for (int k = begin; k < end; k++) {
                char input = value[m.fanin[k]];
                if (input == control) {
                    v = control;
                    unknown = false;
                    break;
                }
                if (input == 'X') unknown = true;
            }
            if (unknown) v = 'X';
            break;
        }
        case MUX: {
            char select = value[m.fanin[begin]], low = value[m.fanin[begin + 1]], high = value[m.fanin[begin + 2]];
            v = select == '0' ? low : select == '1' ? high : (low == high ? low : 'X');
            break;
        }
        }
        value[node] = v;
    }
    return value[gate.node];
}

struct FillCounts {
    long gates_closed = 0, gates_left = 0;
};

// Fills a cube of '0', '1' and 'X'. Low power: every gate of the pulsed domain that the cube leaves unknown gets
// the closing bits that the cube leaves free, the flops repeat the previous care bit along their chain in the
// values that the chain carries, and free primary inputs are 0. Random: every free bit is drawn.
static std::string fill_cube(const Model &m, const FillSpec &spec, std::string cube, bool low_power,
                             std::mt19937_64 &rng, std::vector<char> &value, FillCounts &counts) {
    if (cube[spec.core] == 'X' && cube[spec.reg] == 'X') {
        cube[spec.core] = '1';
        cube[spec.reg] = '0';
    }
    if (cube[spec.core] == 'X') cube[spec.core] = cube[spec.reg] == '1' ? '0' : '1';
    if (cube[spec.reg] == 'X') cube[spec.reg] = cube[spec.core] == '1' ? '0' : '1';
    int pulsed = cube[spec.core] == '1' ? spec.core : spec.reg;
    if (low_power) {
        for (const Gate &gate : spec.gates) {
            if (gate.select != pulsed || enable_value(m, spec, gate, cube, value) != 'X') continue;
            for (auto &bit : gate.close)
                if (cube[bit.first] == 'X') cube[bit.first] = bit.second;
            if (enable_value(m, spec, gate, cube, value) == '0') counts.gates_closed++;
            else counts.gates_left++;
        }
        for (auto &chain : spec.chains) {
            int carried = -1;
            for (auto &element : chain)
                if (cube[element.first] != 'X') {
                    carried = (cube[element.first] - '0') ^ element.second;
                    break;
                }
            if (carried < 0) carried = 0;
            for (auto &element : chain) {
                char &bit = cube[element.first];
                if (bit == 'X') bit = (char)('0' + (carried ^ element.second));
                else carried = (bit - '0') ^ element.second;
            }
        }
        for (int index : spec.ports)
            if (cube[index] == 'X') cube[index] = '0';
    }
    for (auto &bit : cube)
        if (bit == 'X') bit = (rng() >> 11) & 1 ? '1' : '0';
    return cube;
}

// RANDOM TRANSITION PATTERNS
// Each cube pulses core_clk at the given probability, opens each gate of that domain (with the gates above it) at
// the given probability, draws a care value for each flop at the given density and for every primary input, and
// is then filled for low power.
static std::string random_cube(const FillSpec &spec, size_t width, double core_probability, double open,
                               double density, std::mt19937_64 &rng) {
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    std::string cube(width, 'X');
    bool core = uniform(rng) < core_probability;
    cube[spec.core] = core ? '1' : '0';
    cube[spec.reg] = core ? '0' : '1';
    int pulsed = core ? spec.core : spec.reg;
    for (const Gate &gate : spec.gates)
        if (gate.select == pulsed && uniform(rng) < open)
            for (auto &bit : gate.open)
                if (cube[bit.first] == 'X') cube[bit.first] = bit.second;
    for (auto &chain : spec.chains)
        for (auto &element : chain)
            if (uniform(rng) < density && cube[element.first] == 'X') cube[element.first] = (rng() >> 11) & 1 ? '1' : '0';
    for (int index : spec.ports)
        if (cube[index] == 'X') cube[index] = (rng() >> 11) & 1 ? '1' : '0';
    return cube;
}

// WEIGHTED SWITCHING ACTIVITY
// Capture: the load of every net whose frame-1 and frame-2 values differ, and twice the load of every clock net
// that the launch pulse reaches (rise and fall). Shift: the output load of every flop times its toggles while
// the pattern's load shifts in and the previous response shifts out, in the values the chain carries. An unknown
// on either side counts half. The first pattern shifts into chains that carry zeros.
struct ActivitySpec {
    std::vector<int> net_first, net_second;
    std::vector<double> net_load;
    std::vector<int> clock_node;
    std::vector<double> clock_load;
    struct Element {
        int input, observe, inverted;
        double load;
    };
    std::vector<std::vector<Element>> chains;
};

static ActivitySpec read_activity(const std::string &path, const Model &m) {
    std::ifstream in = open_input(path);
    ActivitySpec spec;
    int count;
    expect(in, "nets", count);
    spec.net_first.resize(count);
    spec.net_second.resize(count);
    spec.net_load.resize(count);
    for (int i = 0; i < count; i++) in >> spec.net_first[i] >> spec.net_second[i] >> spec.net_load[i];
    expect(in, "clocks", count);
    spec.clock_node.resize(count);
    spec.clock_load.resize(count);
    for (int i = 0; i < count; i++) in >> spec.clock_node[i] >> spec.clock_load[i];
    expect(in, "chains", count);
    spec.chains.resize(count);
    for (auto &chain : spec.chains) {
        int length;
        expect(in, "chain", length);
        chain.resize(length);
        for (auto &e : chain) in >> e.input >> e.observe >> e.inverted >> e.load;
    }
    if (!in) fail("activity specification ends early");
    for (int node : spec.net_first)
        if (node < 0 || node >= m.size()) fail("activity specification names a bad node");
    return spec;
}

// Values 0, 1, and 2 for unknown
static inline int value_of(const Values &v, int node, size_t bit) {
    return (v.high[node] >> bit & 1) ? 1 : (v.low[node] >> bit & 1) ? 0 : 2;
}

static inline double toggle(int a, int b) { return (a == 2 || b == 2) ? 0.5 : (a != b ? 1.0 : 0.0); }

// Launch-to-capture WSA of the 64 patterns of one good simulation: nets that differ between the frames, and the
// clock trees that the capture pulse reaches
static std::vector<double> capture_activity(const ActivitySpec &spec, const Values &good, Word valid) {
    std::vector<double> capture(64, 0.0);
    for (size_t i = 0; i < spec.net_first.size(); i++) {
        int a = spec.net_first[i], b = spec.net_second[i];
        Word known = (good.high[a] | good.low[a]) & (good.high[b] | good.low[b]);
        Word differ = ((good.high[a] & good.low[b]) | (good.low[a] & good.high[b])) & valid;
        Word unknown = ~known & valid;
        for (Word w = differ; w; w &= w - 1) capture[__builtin_ctzll(w)] += spec.net_load[i];
        for (Word w = unknown; w; w &= w - 1) capture[__builtin_ctzll(w)] += 0.5 * spec.net_load[i];
    }
    for (size_t i = 0; i < spec.clock_node.size(); i++) {
        int node = spec.clock_node[i];
        for (Word w = good.high[node] & valid; w; w &= w - 1) capture[__builtin_ctzll(w)] += 2 * spec.clock_load[i];
        for (Word w = ~(good.high[node] | good.low[node]) & valid; w; w &= w - 1)
            capture[__builtin_ctzll(w)] += spec.clock_load[i];
    }
    return capture;
}

static void activity(const Model &m, const ActivitySpec &spec, const Patterns &patterns, std::ostream &out) {
    Values good;
    good.resize(m.size());
    std::vector<std::vector<int>> previous;
    // The chains hold their power-up state before the first load, which the model does not know, so the first
    // unload counts as unknown (half a toggle a bit).
    for (auto &chain : spec.chains) previous.emplace_back(chain.size(), 2);
    std::vector<int> stream;
    std::vector<double> prefix;
    char line[64];
    for (size_t first = 0; first < patterns.size(); first += 64) {
        Word valid;
        good_simulation(m, patterns, first, good, valid);
        std::vector<double> capture = capture_activity(spec, good, valid);
        for (size_t bit = 0; bit < 64 && first + bit < patterns.size(); bit++) {
            const std::string &pattern = patterns[first + bit];
            double shift = 0.0;
            for (size_t c = 0; c < spec.chains.size(); c++) {
                auto &chain = spec.chains[c];
                size_t length = chain.size();
                stream.assign(2 * length, 0);
                for (size_t i = 0; i < length; i++) {
                    stream[i] = previous[c][length - 1 - i];
                    const auto &e = chain[2 * length - 1 - (i + length)];
                    stream[i + length] = (pattern[e.input] - '0') ^ e.inverted;
                }
                prefix.assign(2 * length, 0.0);
                for (size_t i = 0; i + 1 < 2 * length; i++) prefix[i + 1] = prefix[i] + toggle(stream[i], stream[i + 1]);
                for (size_t p = 0; p < length; p++)
                    shift += chain[p].load * (prefix[2 * length - 1 - p] - prefix[length - 1 - p]);
                for (size_t p = 0; p < length; p++) {
                    int v = value_of(good, m.observe[chain[p].observe], bit);
                    previous[c][p] = v == 2 ? 2 : v ^ chain[p].inverted;
                }
            }
            std::snprintf(line, sizeof line, "%.3f %.3f\n", capture[bit], shift);
            out << line;
        }
    }
}

int main(int argc, char **argv) {
    if (argc < 2) fail("usage: faultsim random|grade|respond ...");
    std::string command = argv[1];
    int threads = 4;
    if (const char *value = std::getenv("ATPG_THREADS")) threads = std::max(1, std::atoi(value));

    if (command == "random" && argc == 10) {
        // random MODEL WEIGHTS STATUS_IN STATUS_OUT PATTERNS_OUT SEED MAX_PATTERNS MIN_YIELD
        Model m = read_model(argv[2]);
        Weights w = read_weights(argv[3], m.inputs.size());
        Status status = read_status(argv[4], m.fault_node.size());
        std::mt19937_64 rng(std::strtoull(argv[7], nullptr, 10));
        size_t limit = std::strtoull(argv[8], nullptr, 10);
        int min_yield = std::atoi(argv[9]);
        Patterns kept;
        int quiet = 0;
        size_t tried = 0;
        while (tried < limit && quiet < 3) {
            Patterns block;
            for (int k = 0; k < 64; k++) block.push_back(random_pattern(w, rng));
            tried += 64;
            int offset = (int)kept.size();
            std::vector<int> firsts = grade(m, block, status, threads, offset);
            std::vector<int> index(block.size(), -1);
            int found = 0;
            for (size_t k = 0; k < block.size(); k++) {
                if (firsts[k] > 0) {
                    index[k] = (int)kept.size();
                    kept.push_back(block[k]);
                    found += firsts[k];
                }
            }
            for (auto &value : status.first)
                if (value >= offset && value < offset + 64) value = index[value - offset];
            quiet = found < min_yield ? quiet + 1 : 0;
            std::fprintf(stderr, "random: %zu tried, %zu kept, %d new detections\n", tried, kept.size(), found);
        }
        write_status(argv[5], status);
        write_patterns(argv[6], kept);
        return 0;
    }
    if (command == "grade" && argc == 8) {
        // grade MODEL PATTERNS STATUS_IN STATUS_OUT COUNTS_OUT OFFSET
        Model m = read_model(argv[2]);
        Patterns patterns = read_patterns(argv[3], m.inputs.size());
        Status status = read_status(argv[4], m.fault_node.size());
        std::vector<int> firsts = grade(m, patterns, status, threads, std::strtoull(argv[7], nullptr, 10));
        write_status(argv[5], status);
        write_counts(argv[6], firsts);
        return 0;
    }
    if (command == "respond" && argc == 5) {
        // respond MODEL PATTERNS RESPONSES_OUT: one line of 0, 1 and X over the observe points per pattern
        Model m = read_model(argv[2]);
        Patterns patterns = read_patterns(argv[3], m.inputs.size());
        std::ofstream out(argv[4]);
        Values good;
        good.resize(m.size());
        for (size_t first = 0; first < patterns.size(); first += 64) {
            Word valid;
            good_simulation(m, patterns, first, good, valid);
            for (size_t bit = 0; bit < 64 && first + bit < patterns.size(); bit++) {
                std::string line(m.observe.size(), 'X');
                for (size_t k = 0; k < m.observe.size(); k++) {
                    int node = m.observe[k];
                    if (good.high[node] >> bit & 1) line[k] = '1';
                    else if (good.low[node] >> bit & 1) line[k] = '0';
                }
                out << line << "\n";
            }
        }
        if (!out) fail("cannot write responses");
        return 0;
    }
    if (command == "fill" && argc == 8) {
        // fill MODEL FILL_SPEC CUBES PATTERNS_OUT low-power|random SEED
        Model m = read_model(argv[2]);
        FillSpec spec = read_fill(argv[3], m);
        Patterns cubes = read_patterns(argv[4], m.inputs.size());
        bool low_power = std::string(argv[6]) == "low-power";
        if (!low_power && std::string(argv[6]) != "random") fail("fill mode " + std::string(argv[6]));
        std::mt19937_64 rng(std::strtoull(argv[7], nullptr, 10));
        std::vector<char> value(m.size(), 'X');
        FillCounts counts;
        Patterns filled;
        for (auto &cube : cubes) filled.push_back(fill_cube(m, spec, cube, low_power, rng, value, counts));
        write_patterns(argv[5], filled);
        std::fprintf(stderr, "fill: %zu cubes, %ld gates closed, %ld left unknown\n", cubes.size(),
                     counts.gates_closed, counts.gates_left);
        return 0;
    }
    if (command == "trandom" && (argc == 15 || argc == 17)) {
        // trandom MODEL FILL_SPEC STATUS_IN STATUS_OUT PATTERNS_OUT CUBES_OUT SEED MAX_PATTERNS MIN_YIELD
        //         CORE_PROBABILITY OPEN DENSITY FILL [ACTIVITY_SPEC CAPTURE_LIMIT]
        // With an activity specification, a filled pattern whose launch-to-capture WSA exceeds the limit is
        // discarded before grading.
        Model m = read_model(argv[2]);
        FillSpec spec = read_fill(argv[3], m);
        Status status = read_status(argv[4], m.fault_node.size());
        std::mt19937_64 rng(std::strtoull(argv[8], nullptr, 10));
        size_t limit = std::strtoull(argv[9], nullptr, 10);
        int min_yield = std::atoi(argv[10]);
        double core_probability = std::atof(argv[11]), open = std::atof(argv[12]), density = std::atof(argv[13]);
        bool low_power = std::string(argv[14]) == "low-power";
        std::vector<char> value(m.size(), 'X');
        FillCounts counts;
        Patterns kept, kept_cubes;
        bool limited = argc == 17;
        ActivitySpec power;
        double capture_limit = 0.0;
        if (limited) {
            power = read_activity(argv[15], m);
            capture_limit = std::atof(argv[16]);
            if (!(capture_limit > 0.0)) fail("trandom: the capture limit must be positive");
        }
        Values good;
        if (limited) good.resize(m.size());
        size_t over = 0;
        int quiet = 0;
        size_t tried = 0;
        while (tried < limit && quiet < 3) {
            Patterns block, cubes;
            for (int k = 0; k < 64; k++) {
                cubes.push_back(random_cube(spec, m.inputs.size(), core_probability, open, density, rng));
                block.push_back(fill_cube(m, spec, cubes.back(), low_power, rng, value, counts));
            }
            tried += 64;
            if (limited) {
                Word valid;
                good_simulation(m, block, 0, good, valid);
                std::vector<double> capture = capture_activity(power, good, valid);
                Patterns within, within_cubes;
                for (size_t k = 0; k < block.size(); k++) {
                    if (capture[k] <= capture_limit) {
                        within.push_back(block[k]);
                        within_cubes.push_back(cubes[k]);
                    } else {
                        over++;
                    }
                }
                block.swap(within);
                cubes.swap(within_cubes);
                if (block.empty()) {
                    quiet++;
                    continue;
                }
            }
            int offset = (int)kept.size();
            std::vector<int> firsts = grade(m, block, status, threads, offset);
            std::vector<int> index(block.size(), -1);
            int found = 0;
            for (size_t k = 0; k < block.size(); k++) {
                if (firsts[k] > 0) {
                    index[k] = (int)kept.size();
                    kept.push_back(block[k]);
                    kept_cubes.push_back(cubes[k]);
                    found += firsts[k];
                }
            }
            for (auto &value : status.first)
                if (value >= offset && value < offset + 64) value = index[value - offset];
            quiet = found < min_yield ? quiet + 1 : 0;
            std::fprintf(stderr, "trandom: %zu tried, %zu over the capture limit, %zu kept, %d new detections\n", tried,
                         over, kept.size(), found);
        }
        write_status(argv[5], status);
        write_patterns(argv[6], kept);
        write_patterns(argv[7], kept_cubes);
        return 0;
    }
    if (command == "activity" && argc == 6) {
        // activity MODEL ACTIVITY_SPEC PATTERNS OUT: capture and shift WSA of each pattern
        Model m = read_model(argv[2]);
        ActivitySpec spec = read_activity(argv[3], m);
        Patterns patterns = read_patterns(argv[4], m.inputs.size());
        std::ofstream out(argv[5]);
        activity(m, spec, patterns, out);
        if (!out) fail("cannot write activity");
        return 0;
    }
    fail("unknown command or arguments: " + command);
}
