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
    Word forced_high = m.fault_value[fault] ? ALL : 0;
    Word forced_low = ~forced_high;
    Word active = (m.fault_value[fault] ? good.low[site] : good.high[site]) & valid;
    if (!active) return 0;
    f.current++;
    f.stamp[site] = f.current;
    f.high[site] = forced_high;
    f.low[site] = forced_low;
    Word detected = 0;
    if (m.observed[site]) detected |= ((good.high[site] & forced_low) | (good.low[site] & forced_high)) & valid;
    auto get = [&](int s, Word &h, Word &l) {
        if (f.stamp[s] == f.current) {
            h = f.high[s];
            l = f.low[s];
        } else {
            h = good.high[s];
            l = good.low[s];
        }
    };
    for (int k = m.fanout_start[site]; k < m.fanout_start[site + 1]; k++) f.queue.push(m.fanout[k]);
    int last = -1;
    while (!f.queue.empty()) {
        int node = f.queue.top();
        f.queue.pop();
        if (node == last) continue;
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
    return detected;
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
    fail("unknown command or arguments: " + command);
}
