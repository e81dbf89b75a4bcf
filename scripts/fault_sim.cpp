// Zero-delay three-valued stuck-at fault simulator of the scan test procedure, one lane a pattern
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;
constexpr int WORDS = 2;
constexpr int MAX_ITERATIONS = 16;

// A value in every lane as two rails: one (surely 1) and zero (surely 0), X when neither
struct Value {
    u64 one[WORDS];
    u64 zero[WORDS];
};

static Value constant(int bit) {
    Value value;
    for (int w = 0; w < WORDS; ++w) {
        value.one[w] = bit == 1 ? ~0ull : 0;
        value.zero[w] = bit == 0 ? ~0ull : 0;
    }
    return value;
}

static Value unknown() { return constant(-1); }

static Value merge(const Value& a, const Value& b) {
    Value value;
    for (int w = 0; w < WORDS; ++w) {
        value.one[w] = a.one[w] & b.one[w];
        value.zero[w] = a.zero[w] & b.zero[w];
    }
    return value;
}

struct Term {
    uint8_t care;
    uint8_t value;
};

struct CellType {
    std::string name;
    int inputs;
    std::vector<Term> on;
    std::vector<Term> off;
};

struct Cell {
    int type;  // -1 for a latch clock gate
    bool cone;
    int output;
    int first;
    int inputs;
    int gate;
};

struct Flop {
    int pin[5];  // D SCD SCE CLK RESET_B
    int q;
};

struct Chain {
    int scan_in;
    int scan_out;
    bool group_a;
    std::vector<int> flops;
};

enum FaultKind { NET = 0, CELL_PIN = 1, FLOP_PIN = 2 };
enum { PIN_D = 0, PIN_SCD, PIN_SCE, PIN_CLK, PIN_RESET };

struct Fault {
    int id;
    int kind;
    int index;
    int position;
    int value;
    bool cone;
};

struct Input {
    int net;
    int shift;
    Value capture;
};

struct Model {
    int lanes = 0;
    int patterns = 0;
    int depth = 0;
    std::vector<CellType> types;
    int nets = 0;
    std::vector<int> x_nets;
    std::vector<Cell> cells;
    std::vector<int> pins;
    std::vector<Flop> flops;
    std::vector<Input> inputs;
    int clock = -1;
    std::vector<int> outputs;
    std::vector<Value> output_known;
    std::vector<Chain> chains;
    std::vector<std::vector<std::string>> loads;  // [pattern][chain]
    std::vector<Value> flop_known;
    std::vector<int> full_order;
    std::vector<int> cone_order;
    std::vector<int> enable_nets;
    int gates = 0;
    u64 valid[WORDS];
    int window = 0;
};

static void fail(const std::string& message) {
    std::fprintf(stderr, "fault_sim: %s\n", message.c_str());
    std::exit(2);
}

static Value lane_value(const std::string& text, int lanes) {
    if ((int)text.size() != lanes) fail("lane string of wrong length");
    Value value = constant(-1);
    for (int w = 0; w < WORDS; ++w) value.one[w] = value.zero[w] = 0;
    for (int lane = 0; lane < lanes; ++lane) {
        u64 bit = 1ull << (lane % 64);
        if (text[lane] == '1') value.one[lane / 64] |= bit;
        else if (text[lane] == '0') value.zero[lane / 64] |= bit;
        else if (text[lane] != 'x' && text[lane] != 'X') fail("lane string holds an unknown character");
    }
    return value;
}

static void expect(std::istream& in, const std::string& word) {
    std::string token;
    in >> token;
    if (token != word) fail("model: expected '" + word + "', read '" + token + "'");
}

static Model read_model(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    Model model;
    expect(in, "lanes");
    in >> model.lanes;
    expect(in, "patterns");
    in >> model.patterns;
    expect(in, "depth");
    in >> model.depth;
    if (model.lanes > 64 * WORDS || model.patterns > model.lanes) fail("too many lanes");
    for (int w = 0; w < WORDS; ++w) {
        int low = 64 * w;
        int count = std::max(0, std::min(64, model.patterns - low));
        model.valid[w] = count == 64 ? ~0ull : ((1ull << count) - 1);
    }
    int count;
    expect(in, "types");
    in >> count;
    model.types.resize(count);
    for (auto& type : model.types) {
        int on, off;
        in >> type.name >> type.inputs >> on >> off;
        for (int i = 0; i < on + off; ++i) {
            int care, value;
            in >> care >> value;
            (i < on ? type.on : type.off).push_back({(uint8_t)care, (uint8_t)value});
        }
    }
    expect(in, "nets");
    in >> model.nets;
    expect(in, "xnets");
    in >> count;
    model.x_nets.resize(count);
    for (auto& net : model.x_nets) in >> net;
    expect(in, "cells");
    in >> count;
    model.cells.resize(count);
    std::vector<int> order;
    std::vector<char> placed(count, 0);
    for (int position = 0; position < count; ++position) {
        int index, cone;
        in >> index;
        if (index < 0 || index >= count || placed[index]) fail("cell index out of range or repeated");
        placed[index] = 1;
        order.push_back(index);
        Cell& cell = model.cells[index];
        in >> cell.type >> cone >> cell.output >> cell.inputs;
        cell.cone = cone != 0;
        cell.first = (int)model.pins.size();
        cell.gate = -1;
        for (int i = 0; i < cell.inputs; ++i) {
            int net;
            in >> net;
            model.pins.push_back(net);
        }
        if (cell.type < 0) {
            if (cell.inputs != 3) fail("clock gate without three inputs");
            cell.gate = model.gates++;
        } else if (cell.type >= (int)model.types.size() || model.types[cell.type].inputs != cell.inputs) {
            fail("cell with a wrong type");
        }
    }
    expect(in, "flops");
    in >> count;
    model.flops.resize(count);
    for (auto& flop : model.flops) {
        for (int& pin : flop.pin) in >> pin;
        in >> flop.q;
    }
    expect(in, "inputs");
    in >> count;
    model.inputs.resize(count);
    for (auto& input : model.inputs) {
        std::string shift, capture;
        in >> input.net >> shift >> capture;
        input.shift = shift == "1" ? 1 : shift == "0" ? 0 : -1;
        input.capture = lane_value(capture, model.lanes);
    }
    expect(in, "clock");
    in >> model.clock;
    expect(in, "outputs");
    in >> count;
    model.outputs.resize(count);
    model.output_known.resize(count);
    for (int i = 0; i < count; ++i) {
        std::string known;
        in >> model.outputs[i] >> known;
        model.output_known[i] = lane_value(known, model.lanes);
    }
    expect(in, "chains");
    in >> count;
    model.chains.resize(count);
    for (auto& chain : model.chains) {
        std::string group;
        int length;
        in >> chain.scan_in >> chain.scan_out >> group >> length;
        chain.group_a = group == "A";
        chain.flops.resize(length);
        for (int& flop : chain.flops) in >> flop;
        if (length > model.depth) fail("chain longer than the depth");
    }
    expect(in, "loads");
    model.loads.assign(model.patterns, std::vector<std::string>(model.chains.size()));
    for (int pattern = 0; pattern < model.patterns; ++pattern)
        for (size_t chain = 0; chain < model.chains.size(); ++chain) {
            in >> model.loads[pattern][chain];
            if (model.loads[pattern][chain].size() != model.chains[chain].flops.size()) fail("load of wrong length");
        }
    expect(in, "known");
    model.flop_known.resize(model.flops.size());
    for (auto& known : model.flop_known) {
        std::string text;
        in >> text;
        known = lane_value(text, model.lanes);
    }
    expect(in, "end");

    for (int index : order) {
        model.full_order.push_back(index);
        if (model.cells[index].cone) model.cone_order.push_back(index);
    }
    std::vector<char> seen(model.nets, 0);
    for (auto& flop : model.flops)
        if (!seen[flop.pin[PIN_SCE]]) {
            seen[flop.pin[PIN_SCE]] = 1;
            model.enable_nets.push_back(flop.pin[PIN_SCE]);
        }
    // Load, capture and the unload of the last captured bit: B chains show flops[n-1] at the capture
    // strobe and flops[0] n-2 cycles later, A chains show flops[0] n-1 cycles after the capture.
    int unload = 0;
    for (auto& chain : model.chains) unload = std::max(unload, (int)chain.flops.size() - (chain.group_a ? 0 : 1));
    model.window = model.depth + 1 + unload;
    return model;
}

static std::vector<Fault> read_faults(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    int count;
    expect(in, "faults");
    in >> count;
    std::vector<Fault> faults(count);
    for (auto& fault : faults) {
        int cone;
        in >> fault.id >> fault.kind >> fault.index >> fault.position >> fault.value >> cone;
        fault.cone = cone != 0;
    }
    if (!in) fail("fault list does not parse");
    return faults;
}

// Simulation state of one machine in every lane
struct State {
    std::vector<Value> net;
    std::vector<Value> clock_seen;
    std::vector<Value> sample;
    std::vector<Value> latch;
};

struct Simulator {
    const Model& model;
    const Fault* fault = nullptr;
    int fault_cell = -1;
    int fault_flop = -1;
    int fault_net = -1;
    Value fault_value;
    State state;
    bool unstable = false;

    explicit Simulator(const Model& model) : model(model) {
        state.net.assign(model.nets, unknown());
        state.clock_seen.assign(model.flops.size(), unknown());
        state.sample.assign(model.flops.size(), unknown());
        state.latch.assign(model.gates, unknown());
    }

    void set_fault(const Fault* chosen) {
        fault = chosen;
        fault_cell = fault_flop = fault_net = -1;
        if (!fault) return;
        fault_value = constant(fault->value);
        if (fault->kind == NET) fault_net = fault->index;
        if (fault->kind == CELL_PIN) fault_cell = fault->index;
        if (fault->kind == FLOP_PIN) fault_flop = fault->index;
    }

    void force() {
        if (fault_net >= 0) state.net[fault_net] = fault_value;
    }

    const Value& input(const Cell& cell, int index, int position) const {
        if (index == fault_cell && position == fault->position) return fault_value;
        return state.net[model.pins[cell.first + position]];
    }

    const Value& flop_pin(int index, int pin) const {
        if (index == fault_flop && pin == fault->position) return fault_value;
        return state.net[model.flops[index].pin[pin]];
    }

    void evaluate(const std::vector<int>& order) {
        for (int index : order) {
            const Cell& cell = model.cells[index];
            Value out;
            if (cell.type >= 0) {
                const CellType& type = model.types[cell.type];
                const Value* in[6];
                for (int i = 0; i < cell.inputs; ++i) in[i] = &input(cell, index, i);
                for (int w = 0; w < WORDS; ++w) {
                    u64 on = 0, off = 0;
                    for (const Term& term : type.on) {
                        u64 product = ~0ull;
                        for (int i = 0; i < cell.inputs; ++i)
                            if (term.care >> i & 1) product &= (term.value >> i & 1) ? in[i]->one[w] : in[i]->zero[w];
                        on |= product;
                    }
                    for (const Term& term : type.off) {
                        u64 product = ~0ull;
                        for (int i = 0; i < cell.inputs; ++i)
                            if (term.care >> i & 1) product &= (term.value >> i & 1) ? in[i]->one[w] : in[i]->zero[w];
                        off |= product;
                    }
                    out.one[w] = on;
                    out.zero[w] = off;
                }
            } else {
                // Latch clock gate: transparent while CLK is low, GCLK = CLK and the latched enable
                const Value& clk = input(cell, index, 0);
                const Value& gate = input(cell, index, 1);
                const Value& enable = input(cell, index, 2);
                Value& held = state.latch[cell.gate];
                for (int w = 0; w < WORDS; ++w) {
                    u64 open_one = gate.one[w] | enable.one[w];
                    u64 open_zero = gate.zero[w] & enable.zero[w];
                    u64 low = clk.zero[w], high = clk.one[w], either = ~(low | high);
                    held.one[w] = (low & open_one) | (high & held.one[w]) | (either & held.one[w] & open_one);
                    held.zero[w] = (low & open_zero) | (high & held.zero[w]) | (either & held.zero[w] & open_zero);
                    out.one[w] = clk.one[w] & held.one[w];
                    out.zero[w] = clk.zero[w] | held.zero[w];
                }
            }
            state.net[cell.output] = out;
            if (cell.output == fault_net) state.net[cell.output] = fault_value;
        }
    }

    bool enables_high() const {
        for (int net : model.enable_nets) {
            const Value& value = state.net[net];
            for (int w = 0; w < WORDS; ++w)
                if (~value.one[w] & model.valid[w]) return false;
        }
        if (fault_flop >= 0 && fault->position == PIN_SCE && fault->value == 0) return false;
        return true;
    }

    // Clock edges take the sample of the previous evaluation, the reset clears as a level
    bool update_flops(bool edges) {
        bool changed = false;
        for (size_t index = 0; index < model.flops.size(); ++index) {
            const Flop& flop = model.flops[index];
            Value& q = state.net[flop.q];
            Value before = q;
            const Value& clk = flop_pin((int)index, PIN_CLK);
            Value& seen = state.clock_seen[index];
            const Value& reset = flop_pin((int)index, PIN_RESET);
            u64 quiet = ~0ull;
            for (int w = 0; w < WORDS; ++w)
                quiet &= ~((seen.one[w] ^ clk.one[w]) | (seen.zero[w] ^ clk.zero[w]) | ~reset.one[w]);
            if (quiet == ~0ull) continue;
            if (edges) {
                const Value& sample = state.sample[index];
                for (int w = 0; w < WORDS; ++w) {
                    u64 moved = (seen.one[w] ^ clk.one[w]) | (seen.zero[w] ^ clk.zero[w]);
                    u64 rise = seen.zero[w] & clk.one[w];
                    u64 maybe = moved & ~seen.one[w] & ~clk.zero[w] & ~rise;
                    u64 one = (rise & sample.one[w]) | (maybe & q.one[w] & sample.one[w]) | (~(rise | maybe) & q.one[w]);
                    u64 zero = (rise & sample.zero[w]) | (maybe & q.zero[w] & sample.zero[w]) | (~(rise | maybe) & q.zero[w]);
                    q.one[w] = one;
                    q.zero[w] = zero;
                }
            }
            seen = clk;
            for (int w = 0; w < WORDS; ++w) {
                u64 cleared = reset.zero[w];
                u64 maybe = ~reset.zero[w] & ~reset.one[w];
                q.zero[w] |= cleared;
                q.one[w] &= ~(cleared | maybe);
            }
            if (flop.q == fault_net) q = fault_value;
            for (int w = 0; w < WORDS; ++w)
                if (((q.one[w] ^ before.one[w]) | (q.zero[w] ^ before.zero[w])) & model.valid[w]) changed = true;
        }
        return changed;
    }

    void record_samples() {
        for (size_t index = 0; index < model.flops.size(); ++index) {
            const Value& d = flop_pin((int)index, PIN_D);
            const Value& scd = flop_pin((int)index, PIN_SCD);
            const Value& sce = flop_pin((int)index, PIN_SCE);
            Value& sample = state.sample[index];
            for (int w = 0; w < WORDS; ++w) {
                sample.one[w] = (sce.one[w] & scd.one[w]) | (sce.zero[w] & d.one[w]) | (scd.one[w] & d.one[w]);
                sample.zero[w] = (sce.one[w] & scd.zero[w]) | (sce.zero[w] & d.zero[w]) | (scd.zero[w] & d.zero[w]);
            }
        }
    }

    // Evaluate, clock and reset until nothing changes. Outside the shift cone the logic only
    // matters while some flop may capture, so cone mode evaluates the rest only then.
    void settle(bool cone_only, bool edges = true) {
        for (int iteration = 0; iteration < MAX_ITERATIONS; ++iteration) {
            if (cone_only) {
                evaluate(model.cone_order);
                if (!enables_high()) evaluate(model.full_order);
            } else {
                evaluate(model.full_order);
            }
            bool changed = update_flops(edges);
            record_samples();
            if (!changed) return;
        }
        unstable = true;
    }

    void set_input(int net, const Value& value) {
        state.net[net] = value;
    }
};

// Lane shifts: lane p takes lane p - 1, lane 0 becomes unknown
static Value shift_lanes(const Value& value) {
    Value out;
    out.one[0] = value.one[0] << 1;
    out.zero[0] = value.zero[0] << 1;
    for (int w = 1; w < WORDS; ++w) {
        out.one[w] = value.one[w] << 1 | value.one[w - 1] >> 63;
        out.zero[w] = value.zero[w] << 1 | value.zero[w - 1] >> 63;
    }
    return out;
}

static Value known_of(const Value& value) {
    Value out;
    for (int w = 0; w < WORDS; ++w) out.one[w] = out.zero[w] = value.one[w] | value.zero[w];
    return out;
}

static std::string lanes_text(const Value& value, int patterns) {
    std::string text(patterns, 'X');
    for (int lane = 0; lane < patterns; ++lane) {
        u64 bit = 1ull << (lane % 64);
        if (value.one[lane / 64] & bit) text[lane] = '1';
        else if (value.zero[lane / 64] & bit) text[lane] = '0';
    }
    return text;
}

struct Reference {
    State loaded;                        // after the last load shift, before the capture cycle's inputs
    std::vector<Value> captured;         // every flop after both captures
    std::vector<Value> outputs;          // functional outputs at the capture strobe
    State resumed;                       // state of lane p - 1 after its capture, for the load of lane p
    std::vector<std::vector<Value>> strobes;  // [window cycle][chain] scan_out
    std::vector<std::vector<Value>> observed; // lanes where that strobe shows a known bit of the reference
    std::vector<Value> output_mask;
    std::vector<Value> activity;
    std::vector<Value> captured_mask;
    long loaded_mismatches = 0;
    long captured_mismatches = 0;
    long unload_mismatches = 0;
    long unload_compared = 0;
};

struct Procedure {
    const Model& model;
    std::vector<std::vector<Value>> scan_bits;  // [window cycle][chain] scan_in applied at 5 ns

    explicit Procedure(const Model& model) : model(model) {
        // Lane p loads its own pattern and shifts in pattern p + 1 while it unloads
        scan_bits.assign(model.window, std::vector<Value>(model.chains.size(), constant(0)));
        for (int cycle = 0; cycle < model.window; ++cycle) {
            for (size_t c = 0; c < model.chains.size(); ++c) {
                const Chain& chain = model.chains[c];
                int length = (int)chain.flops.size();
                bool load = cycle < model.depth;
                int shift = load ? cycle : cycle - model.depth - 1;
                if (!load && shift < 0) continue;
                Value& bits = scan_bits[cycle][c];
                bits = constant(0);
                for (int lane = 0; lane < model.patterns; ++lane) {
                    int pattern = load ? lane : lane + 1;
                    if (pattern >= model.patterns || shift < model.depth - length) continue;
                    char bit = model.loads[pattern][c][model.depth - 1 - shift];
                    if (bit == '1') {
                        bits.one[lane / 64] |= 1ull << (lane % 64);
                        bits.zero[lane / 64] &= ~(1ull << (lane % 64));
                    }
                }
            }
        }
    }

    void apply_inputs(Simulator& sim, int cycle) const {
        bool capture = cycle == model.depth;
        for (const Input& input : model.inputs)
            sim.set_input(input.net, capture ? input.capture : constant(input.shift));
        for (size_t c = 0; c < model.chains.size(); ++c)
            sim.set_input(model.chains[c].scan_in, capture ? constant(0) : scan_bits[cycle][c]);
    }

    void apply_clock(Simulator& sim, int level) const { sim.set_input(model.clock, constant(level)); }
};

// Which captured bit the strobe of window cycle w shows, for lane p: pattern offset (-1 for
// pattern p - 1, 0 for pattern p) and flop position, or false
static bool strobe_bit(const Model& model, const Chain& chain, int cycle, int& offset, int& position) {
    int length = (int)chain.flops.size();
    int depth = model.depth;
    if (cycle < depth) {
        offset = -1;
        position = chain.group_a ? length - 1 - cycle : length - 2 - cycle;
    } else if (cycle == depth) {
        offset = 0;
        if (chain.group_a) return false;
        position = length - 1;
    } else {
        offset = 0;
        int shifts = cycle - depth - 1;
        position = chain.group_a ? length - 1 - shifts : length - 2 - shifts;
    }
    return position >= 0 && position < length;
}

// Lanes in which each net is 0 and 1 in the capture cycle, before either group captures
static void note_activity(const Simulator& sim, std::vector<Value>& activity) {
    for (size_t net = 0; net < activity.size(); ++net) {
        const Value& value = sim.state.net[net];
        for (int w = 0; w < WORDS; ++w) {
            activity[net].one[w] |= value.one[w] & sim.model.valid[w];
            activity[net].zero[w] |= value.zero[w] & sim.model.valid[w];
        }
    }
}

static void capture_cycles(Simulator& sim, const Procedure& procedure, std::vector<Value>* outputs,
                           std::vector<Value>* activity = nullptr) {
    const Model& model = sim.model;
    procedure.apply_inputs(sim, model.depth);
    sim.settle(false);
    if (activity) note_activity(sim, *activity);
    procedure.apply_clock(sim, 0);
    sim.settle(false);
    if (activity) note_activity(sim, *activity);
    if (outputs) {
        outputs->clear();
        for (int net : model.outputs) outputs->push_back(sim.state.net[net]);
    }
    procedure.apply_clock(sim, 1);
    sim.settle(false);
}

static Reference reference_run(const Model& model, const Procedure& procedure) {
    Reference reference;
    Simulator sim(model);

    // Loaded state: shift values on the inputs, the flops as loaded, then the clock high
    procedure.apply_inputs(sim, model.depth - 1);
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        for (size_t k = 0; k < chain.flops.size(); ++k) {
            std::string text(model.lanes, 'x');
            for (int lane = 0; lane < model.patterns; ++lane) text[lane] = model.loads[lane][c][k];
            sim.state.net[model.flops[chain.flops[k]].q] = lane_value(text, model.lanes);
        }
    }
    procedure.apply_clock(sim, 0);
    sim.settle(false, false);
    procedure.apply_clock(sim, 1);
    sim.settle(false, false);
    reference.loaded = sim.state;
    reference.activity.assign(model.nets, constant(-1));
    for (auto& value : reference.activity)
        for (int w = 0; w < WORDS; ++w) value.one[w] = value.zero[w] = 0;
    capture_cycles(sim, procedure, &reference.outputs, &reference.activity);
    for (const Flop& flop : model.flops) reference.captured.push_back(sim.state.net[flop.q]);

    // Lane p resumes from lane p - 1 after its capture, with that lane's capture inputs
    reference.resumed = sim.state;
    for (auto& value : reference.resumed.net) value = shift_lanes(value);
    for (auto& value : reference.resumed.latch) value = shift_lanes(value);
    for (auto& value : reference.resumed.clock_seen) value = shift_lanes(value);
    for (auto& value : reference.resumed.sample) value = shift_lanes(value);
    auto set_lane_zero = [&](int net, int bit) {
        Value& value = reference.resumed.net[net];
        value.one[0] = (value.one[0] & ~1ull) | (bit == 1 ? 1ull : 0);
        value.zero[0] = (value.zero[0] & ~1ull) | (bit == 0 ? 1ull : 0);
    };
    for (const Input& input : model.inputs) set_lane_zero(input.net, input.shift);
    for (const Chain& chain : model.chains) set_lane_zero(chain.scan_in, 0);
    set_lane_zero(model.clock, 1);

    // Masks of the bits that the reference knows and this run knows
    for (size_t f = 0; f < model.flops.size(); ++f) {
        Value known = known_of(reference.captured[f]);
        reference.captured_mask.push_back(merge(known, model.flop_known[f]));
    }
    for (size_t o = 0; o < model.outputs.size(); ++o)
        reference.output_mask.push_back(merge(known_of(reference.outputs[o]), model.output_known[o]));
    reference.observed.assign(model.window, std::vector<Value>(model.chains.size(), constant(0)));
    for (int cycle = 0; cycle < model.window; ++cycle)
        for (size_t c = 0; c < model.chains.size(); ++c) {
            int offset, position;
            if (!strobe_bit(model, model.chains[c], cycle, offset, position)) continue;
            const Value& mask = reference.captured_mask[model.chains[c].flops[position]];
            reference.observed[cycle][c] = offset < 0 ? shift_lanes(mask) : mask;
        }

    // Whole window in the good machine, checked against the loads and the captured state
    Simulator window(model);
    window.state = reference.resumed;
    window.settle(true, false);
    reference.strobes.assign(model.window, std::vector<Value>(model.chains.size()));
    for (int cycle = 0; cycle < model.window; ++cycle) {
        if (cycle > 0) {
            procedure.apply_clock(window, 1);
            window.settle(true);
        }
        if (cycle == model.depth) {
            for (size_t c = 0; c < model.chains.size(); ++c)
                for (size_t k = 0; k < model.chains[c].flops.size(); ++k) {
                    const Value& q = window.state.net[model.flops[model.chains[c].flops[k]].q];
                    const Value& loaded = reference.loaded.net[model.flops[model.chains[c].flops[k]].q];
                    for (int w = 0; w < WORDS; ++w)
                        reference.loaded_mismatches += __builtin_popcountll(
                            ((q.one[w] ^ loaded.one[w]) | (q.zero[w] ^ loaded.zero[w])) & model.valid[w]);
                }
        }
        if (cycle == model.depth + 1) {
            for (size_t f = 0; f < model.flops.size(); ++f) {
                const Value& q = window.state.net[model.flops[f].q];
                const Value& good = reference.captured[f];
                for (int w = 0; w < WORDS; ++w)
                    reference.captured_mismatches += __builtin_popcountll(
                        ((q.one[w] ^ good.one[w]) | (q.zero[w] ^ good.zero[w])) & model.valid[w]);
            }
        }
        procedure.apply_inputs(window, cycle);
        window.settle(true);
        procedure.apply_clock(window, 0);
        window.settle(true);
        for (size_t c = 0; c < model.chains.size(); ++c) {
            const Value& out = window.state.net[model.chains[c].scan_out];
            reference.strobes[cycle][c] = out;
            int offset, position;
            if (!strobe_bit(model, model.chains[c], cycle, offset, position)) continue;
            Value expected = reference.captured[model.chains[c].flops[position]];
            if (offset < 0) expected = shift_lanes(expected);
            for (int w = 0; w < WORDS; ++w) {
                u64 both = (out.one[w] | out.zero[w]) & (expected.one[w] | expected.zero[w]) & model.valid[w];
                reference.unload_compared += __builtin_popcountll(both);
                reference.unload_mismatches += __builtin_popcountll((out.one[w] ^ expected.one[w]) & both);
            }
        }
    }
    if (sim.unstable || window.unstable) fail("the fault-free run does not settle");
    return reference;
}

// Detected where a known reference bit differs, possible where the faulty bit is unknown
static void compare(const Value& good, const Value& faulty, const Value& mask, const u64* valid, bool& detected, bool& possible) {
    for (int w = 0; w < WORDS; ++w) {
        u64 lanes = mask.one[w] & valid[w];
        if (((good.one[w] & faulty.zero[w]) | (good.zero[w] & faulty.one[w])) & lanes) detected = true;
        if (~(faulty.one[w] | faulty.zero[w]) & (good.one[w] | good.zero[w]) & lanes) possible = true;
    }
}

struct Outcome {
    char result = 'U';
    int cycle = -1;
    bool unstable = false;
};

static Outcome simulate_fault(const Model& model, const Procedure& procedure, const Reference& reference, const Fault& fault) {
    Simulator sim(model);
    sim.set_fault(&fault);
    bool detected = false, possible = false;
    Outcome outcome;
    if (!fault.cone) {
        sim.state = reference.loaded;
        sim.force();
        std::vector<Value> outputs;
        capture_cycles(sim, procedure, &outputs);
        for (size_t o = 0; o < model.outputs.size(); ++o)
            compare(reference.outputs[o], outputs[o], reference.output_mask[o], model.valid, detected, possible);
        for (size_t f = 0; f < model.flops.size(); ++f)
            compare(reference.captured[f], sim.state.net[model.flops[f].q], reference.captured_mask[f], model.valid, detected, possible);
        outcome.cycle = model.depth;
    } else {
        sim.state = reference.resumed;
        sim.force();
        sim.settle(true, false);
        for (int cycle = 0; cycle < model.window && !detected; ++cycle) {
            if (cycle > 0) {
                procedure.apply_clock(sim, 1);
                sim.settle(true);
            }
            procedure.apply_inputs(sim, cycle);
            sim.settle(true);
            procedure.apply_clock(sim, 0);
            sim.settle(true);
            for (size_t c = 0; c < model.chains.size(); ++c)
                compare(reference.strobes[cycle][c], sim.state.net[model.chains[c].scan_out], reference.observed[cycle][c],
                        model.valid, detected, possible);
            if (cycle == model.depth)
                for (size_t o = 0; o < model.outputs.size(); ++o)
                    compare(reference.outputs[o], sim.state.net[model.outputs[o]], reference.output_mask[o], model.valid,
                            detected, possible);
            outcome.cycle = cycle;
        }
    }
    outcome.unstable = sim.unstable;
    outcome.result = detected ? 'D' : possible ? 'P' : 'U';
    return outcome;
}

int main(int argc, char** argv) {
    if (argc < 4) fail("usage: fault_sim MODEL good OUT | fault_sim MODEL faults FAULTS OUT THREADS SECONDS");
    auto started = std::chrono::steady_clock::now();
    Model model = read_model(argv[1]);
    Procedure procedure(model);
    Reference reference = reference_run(model, procedure);
    double reference_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::string mode = argv[2];

    if (mode == "good") {
        std::ofstream out(argv[3]);
        out << "loaded_mismatches " << reference.loaded_mismatches << "\n";
        out << "captured_mismatches " << reference.captured_mismatches << "\n";
        out << "unload_compared " << reference.unload_compared << "\n";
        out << "unload_mismatches " << reference.unload_mismatches << "\n";
        out << "window " << model.window << "\n";
        out << "cone_cells " << model.cone_order.size() << "\n";
        out << "seconds " << reference_seconds << "\n";
        for (size_t f = 0; f < model.flops.size(); ++f) out << "captured " << f << " " << lanes_text(reference.captured[f], model.patterns) << "\n";
        for (size_t o = 0; o < model.outputs.size(); ++o) out << "output " << o << " " << lanes_text(reference.outputs[o], model.patterns) << "\n";
        for (int net = 0; net < model.nets; ++net) {
            const Value& value = reference.activity[net];
            int zero = 0, one = 0;
            for (int w = 0; w < WORDS; ++w) {
                zero += __builtin_popcountll(value.zero[w]);
                one += __builtin_popcountll(value.one[w]);
            }
            out << "activity " << net << " " << zero << " " << one << "\n";
        }
        return out ? 0 : 2;
    }
    if (mode != "faults" || argc < 7) fail("unknown mode " + mode);
    std::vector<Fault> faults = read_faults(argv[3]);
    int threads = std::atoi(argv[5]);
    double limit = std::atof(argv[6]);
    if (threads < 1 || threads > 64) fail("thread count out of range");
    std::vector<Outcome> outcomes(faults.size());
    std::vector<double> seconds(faults.size(), 0.0);
    std::atomic<size_t> next(0);
    std::atomic<bool> late(false);
    auto worker = [&]() {
        for (;;) {
            size_t index = next++;
            if (index >= faults.size() || late) return;
            auto begin = std::chrono::steady_clock::now();
            outcomes[index] = simulate_fault(model, procedure, reference, faults[index]);
            auto end = std::chrono::steady_clock::now();
            seconds[index] = std::chrono::duration<double>(end - begin).count();
            if (std::chrono::duration<double>(end - started).count() > limit) late = true;
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
    for (auto& thread : pool) thread.join();
    if (late) fail("time limit passed");
    std::ofstream out(argv[4]);
    out << "reference_seconds " << reference_seconds << "\n";
    for (size_t i = 0; i < faults.size(); ++i)
        out << "fault " << faults[i].id << " " << outcomes[i].result << " " << outcomes[i].cycle << " "
            << (outcomes[i].unstable ? 1 : 0) << " " << seconds[i] << "\n";
    out << "seconds " << std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count() << "\n";
    return out ? 0 : 2;
}
