#include <pthread.h>
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

typedef uint64_t word;

/* Values are two rails: one holds the patterns where the node is 1, zero where it is 0, neither means X. */

enum { INPUT, CONST0, CONST1, XSRC, CLOCK, CELL, QPIN, GCLK, ENABLE, PULSED, CAPTURE, OUTPUT, MACRO_IN, SINK };
enum { OP_END, OP_PUSH, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_CONST0, OP_CONST1 };

#define STACK 64
#define ALL (~(word)0)

typedef struct {
    int nodes;
    int *kind, *program_at, *program, *fanin_at, *fanin, *fanout_at, *fanout, *level, *order, *rank;
    int levels;
    int flops;
    int *flop_capture, *flop_state, *flop_clock_slot, *flop_next_at, *flop_clear_at;
} Circuit;

static int *copy_ints(const int *source, int count)
{
    int *target = malloc(sizeof(int) * (count > 0 ? count : 1));
    if (count > 0)
        memcpy(target, source, sizeof(int) * count);
    return target;
}

void *circuit_new(int nodes, const int *kind, const int *program_at, const int *program, int program_size,
                  const int *fanin_at, const int *fanin, const int *fanout_at, const int *fanout,
                  const int *level, const int *order, const int *rank, int flops, const int *flop_capture,
                  const int *flop_state, const int *flop_clock_slot, const int *flop_next_at, const int *flop_clear_at)
{
    Circuit *circuit = calloc(1, sizeof(Circuit));
    circuit->nodes = nodes;
    circuit->kind = copy_ints(kind, nodes);
    circuit->program_at = copy_ints(program_at, nodes);
    circuit->program = copy_ints(program, program_size);
    circuit->fanin_at = copy_ints(fanin_at, nodes + 1);
    circuit->fanin = copy_ints(fanin, fanin_at[nodes]);
    circuit->fanout_at = copy_ints(fanout_at, nodes + 1);
    circuit->fanout = copy_ints(fanout, fanout_at[nodes]);
    circuit->level = copy_ints(level, nodes);
    circuit->order = copy_ints(order, nodes);
    circuit->rank = copy_ints(rank, nodes);
    circuit->levels = 0;
    for (int node = 0; node < nodes; node++)
        if (level[node] + 1 > circuit->levels)
            circuit->levels = level[node] + 1;
    circuit->flops = flops;
    circuit->flop_capture = copy_ints(flop_capture, flops);
    circuit->flop_state = copy_ints(flop_state, flops);
    circuit->flop_clock_slot = copy_ints(flop_clock_slot, flops);
    circuit->flop_next_at = copy_ints(flop_next_at, flops);
    circuit->flop_clear_at = copy_ints(flop_clear_at, flops);
    return circuit;
}

void circuit_free(void *handle)
{
    Circuit *circuit = handle;
    free(circuit->kind); free(circuit->program_at); free(circuit->program); free(circuit->fanin_at);
    free(circuit->fanin); free(circuit->fanout_at); free(circuit->fanout); free(circuit->level);
    free(circuit->order); free(circuit->rank); free(circuit->flop_capture); free(circuit->flop_state);
    free(circuit->flop_clock_slot); free(circuit->flop_next_at); free(circuit->flop_clear_at);
    free(circuit);
}

/* PROGRAM */
static void run(const int *code, const word *in1, const word *in0, word *out1, word *out0)
{
    word stack1[STACK], stack0[STACK];
    int top = 0;
    for (;;) {
        int op = *code++;
        switch (op) {
        case OP_END:
            *out1 = stack1[top - 1];
            *out0 = stack0[top - 1];
            return;
        case OP_PUSH: {
            int slot = *code++;
            stack1[top] = in1[slot];
            stack0[top] = in0[slot];
            top++;
            break;
        }
        case OP_NOT: {
            word swap = stack1[top - 1];
            stack1[top - 1] = stack0[top - 1];
            stack0[top - 1] = swap;
            break;
        }
        case OP_AND: {
            int count = *code++;
            word one = ALL, zero = 0;
            for (int index = 0; index < count; index++) {
                one &= stack1[top - 1 - index];
                zero |= stack0[top - 1 - index];
            }
            top -= count;
            stack1[top] = one;
            stack0[top] = zero;
            top++;
            break;
        }
        case OP_OR: {
            int count = *code++;
            word one = 0, zero = ALL;
            for (int index = 0; index < count; index++) {
                one |= stack1[top - 1 - index];
                zero &= stack0[top - 1 - index];
            }
            top -= count;
            stack1[top] = one;
            stack0[top] = zero;
            top++;
            break;
        }
        case OP_XOR: {
            word a1 = stack1[top - 2], a0 = stack0[top - 2], b1 = stack1[top - 1], b0 = stack0[top - 1];
            top -= 2;
            stack1[top] = (a1 & b0) | (a0 & b1);
            stack0[top] = (a1 & b1) | (a0 & b0);
            top++;
            break;
        }
        case OP_CONST0:
            stack1[top] = 0;
            stack0[top] = ALL;
            top++;
            break;
        case OP_CONST1:
            stack1[top] = ALL;
            stack0[top] = 0;
            top++;
            break;
        default:
            *out1 = 0;
            *out0 = 0;
            return;
        }
    }
}

#define MAX_FANIN 64

static int is_source(int kind)
{
    return kind == INPUT || kind == CONST0 || kind == CONST1 || kind == XSRC || kind == CLOCK;
}

/* GOOD MACHINE */
void good_sim(void *handle, word *one, word *zero)
{
    Circuit *circuit = handle;
    word in1[MAX_FANIN], in0[MAX_FANIN];
    for (int index = 0; index < circuit->nodes; index++) {
        int node = circuit->order[index];
        int kind = circuit->kind[node];
        if (kind == CONST0) { one[node] = 0; zero[node] = ALL; continue; }
        if (kind == CONST1) { one[node] = ALL; zero[node] = 0; continue; }
        if (kind == XSRC) { one[node] = 0; zero[node] = 0; continue; }
        if (is_source(kind))
            continue;
        int first = circuit->fanin_at[node], count = circuit->fanin_at[node + 1] - first;
        for (int slot = 0; slot < count; slot++) {
            in1[slot] = one[circuit->fanin[first + slot]];
            in0[slot] = zero[circuit->fanin[first + slot]];
        }
        run(circuit->program + circuit->program_at[node], in1, in0, &one[node], &zero[node]);
    }
}

/* CAPTURE FAULT SIMULATION */
typedef struct {
    Circuit *circuit;
    const word *one, *zero;
    word valid;
    const int *fault_node, *fault_slot, *fault_value;
    int first, last;
    int *detect_bit, *detect_rank, *possible_bit, *possible_rank;
} CaptureJob;

static void *capture_worker(void *argument)
{
    CaptureJob *job = argument;
    Circuit *circuit = job->circuit;
    int nodes = circuit->nodes;
    word *faulty1 = malloc(sizeof(word) * nodes), *faulty0 = malloc(sizeof(word) * nodes);
    int *seen = calloc(nodes, sizeof(int)), *queued = calloc(nodes, sizeof(int));
    int *bucket_at = calloc(circuit->levels + 1, sizeof(int)), *bucket_size = calloc(circuit->levels, sizeof(int));
    int *level_count = calloc(circuit->levels, sizeof(int));
    for (int node = 0; node < nodes; node++)
        level_count[circuit->level[node]]++;
    for (int level = 0; level < circuit->levels; level++)
        bucket_at[level + 1] = bucket_at[level] + level_count[level];
    int *bucket = malloc(sizeof(int) * (nodes + 1));
    word in1[MAX_FANIN], in0[MAX_FANIN];
    int epoch = 0;
    const word *one = job->one, *zero = job->zero;

    for (int fault = job->first; fault < job->last; fault++) {
        int site = job->fault_node[fault], slot = job->fault_slot[fault], value = job->fault_value[fault];
        int best_bit = 64, best_rank = 0x7fffffff, maybe_bit = 64, maybe_rank = 0x7fffffff;
        epoch++;
        word out1, out0;
        if (slot < 0) {
            out1 = value ? ALL : 0;
            out0 = value ? 0 : ALL;
        } else {
            int first = circuit->fanin_at[site], count = circuit->fanin_at[site + 1] - first;
            for (int index = 0; index < count; index++) {
                in1[index] = one[circuit->fanin[first + index]];
                in0[index] = zero[circuit->fanin[first + index]];
            }
            in1[slot] = value ? ALL : 0;
            in0[slot] = value ? 0 : ALL;
            run(circuit->program + circuit->program_at[site], in1, in0, &out1, &out0);
        }
        int low = circuit->levels, high = -1;
        if (((out1 ^ one[site]) | (out0 ^ zero[site])) & job->valid) {
            faulty1[site] = out1;
            faulty0[site] = out0;
            seen[site] = epoch;
            int node = site;
            for (;;) {
                if (circuit->rank[node] >= 0) {
                    word hard = ((one[node] & faulty0[node]) | (zero[node] & faulty1[node])) & job->valid;
                    word soft = (one[node] | zero[node]) & ~(faulty1[node] | faulty0[node]) & job->valid;
                    if (hard) {
                        int bit = __builtin_ctzll(hard);
                        if (bit < best_bit || (bit == best_bit && circuit->rank[node] < best_rank)) {
                            best_bit = bit;
                            best_rank = circuit->rank[node];
                        }
                    }
                    if (soft) {
                        int bit = __builtin_ctzll(soft);
                        if (bit < maybe_bit || (bit == maybe_bit && circuit->rank[node] < maybe_rank)) {
                            maybe_bit = bit;
                            maybe_rank = circuit->rank[node];
                        }
                    }
                }
                for (int edge = circuit->fanout_at[node]; edge < circuit->fanout_at[node + 1]; edge++) {
                    int target = circuit->fanout[edge];
                    if (queued[target] == epoch)
                        continue;
                    queued[target] = epoch;
                    int level = circuit->level[target];
                    bucket[bucket_at[level] + bucket_size[level]++] = target;
                    if (level < low) low = level;
                    if (level > high) high = level;
                }
                /* next node in level order */
                node = -1;
                while (low <= high) {
                    if (bucket_size[low] == 0) { low++; continue; }
                    int candidate = bucket[bucket_at[low] + --bucket_size[low]];
                    int first = circuit->fanin_at[candidate], count = circuit->fanin_at[candidate + 1] - first;
                    for (int index = 0; index < count; index++) {
                        int source = circuit->fanin[first + index];
                        if (seen[source] == epoch) {
                            in1[index] = faulty1[source];
                            in0[index] = faulty0[source];
                        } else {
                            in1[index] = one[source];
                            in0[index] = zero[source];
                        }
                    }
                    run(circuit->program + circuit->program_at[candidate], in1, in0, &out1, &out0);
                    if (((out1 ^ one[candidate]) | (out0 ^ zero[candidate])) & job->valid) {
                        faulty1[candidate] = out1;
                        faulty0[candidate] = out0;
                        seen[candidate] = epoch;
                        node = candidate;
                        break;
                    }
                }
                if (node < 0)
                    break;
            }
        }
        for (int level = 0; level < circuit->levels; level++)
            bucket_size[level] = 0;
        job->detect_bit[fault] = best_bit < 64 ? best_bit : -1;
        job->detect_rank[fault] = best_bit < 64 ? best_rank : -1;
        job->possible_bit[fault] = maybe_bit < 64 ? maybe_bit : -1;
        job->possible_rank[fault] = maybe_bit < 64 ? maybe_rank : -1;
    }
    free(faulty1); free(faulty0); free(seen); free(queued); free(bucket_at); free(bucket_size);
    free(level_count); free(bucket);
    return NULL;
}

void capture_faults(void *handle, const word *one, const word *zero, word valid, int faults, const int *fault_node,
                    const int *fault_slot, const int *fault_value, int threads, int *detect_bit, int *detect_rank,
                    int *possible_bit, int *possible_rank)
{
    Circuit *circuit = handle;
    if (threads < 1) threads = 1;
    if (threads > 4) threads = 4;
    pthread_t thread[4];
    CaptureJob job[4];
    for (int index = 0; index < threads; index++) {
        job[index] = (CaptureJob){circuit, one, zero, valid, fault_node, fault_slot, fault_value,
                                  (int)((long)faults * index / threads), (int)((long)faults * (index + 1) / threads),
                                  detect_bit, detect_rank, possible_bit, possible_rank};
        pthread_create(&thread[index], NULL, capture_worker, &job[index]);
    }
    for (int index = 0; index < threads; index++)
        pthread_join(thread[index], NULL);
}

/* CHAIN TEST */
/* An unknown value can carry the name of the one unknown start value it follows: 2 * start + inversion, where
   the starts are the registers and the clock-gate latches at time zero. A node gets a name when every unknown
   input follows the same start and the node follows it too, which is checked by evaluating both cases. A
   register that is never clocked keeps its name, and so does every register that shifts it on. Two strobes
   that need opposite values of one start detect the fault whatever the start value was. */
typedef struct {
    int slot;
    word force0, force1;
    int next;
} Force;

typedef struct {
    Circuit *circuit;
    int vectors, inputs, clocks, strobes, evaluated, registers;
    const signed char *stimulus;
    const int *input_node, *clock_node, *strobe_node, *order, *register_list;
    const unsigned char *pulse, *compare, *named;
    const int *scan_in_slot, *scan_enable_slot;
    signed char *expected;
    int faults;
    const int *fault_node, *fault_slot, *fault_value;
    int next_word;
    pthread_mutex_t *lock;
    int *detect_vector, *detect_strobe, *possible_vector, *possible_strobe, *detect_kind;
} ChainJob;

typedef struct {
    word *one, *zero, *latch1, *latch0;
    word *clock1, *clock0, *next1, *next0;
    int *head;
    Force *force;
    int forces;
    int *name, *latch_name, *clock_name, *next_name;  /* per node, gate or register, times 64 pattern bits */
    int *first_start, *first_value;  /* per pattern bit and strobe */
    int fresh[64];  /* next unused start per pattern bit */
} ChainState;

static void force_value(const ChainState *state, int node, int slot, word *one, word *zero)
{
    for (int entry = state->head[node]; entry >= 0; entry = state->force[entry].next) {
        if (state->force[entry].slot != slot)
            continue;
        *one = (*one & ~state->force[entry].force0) | state->force[entry].force1;
        *zero = (*zero & ~state->force[entry].force1) | state->force[entry].force0;
    }
}

static void gather(const Circuit *circuit, const ChainState *state, int node, word *in1, word *in0)
{
    int first = circuit->fanin_at[node], count = circuit->fanin_at[node + 1] - first;
    for (int index = 0; index < count; index++) {
        int source = circuit->fanin[first + index];
        in1[index] = state->one[source];
        in0[index] = state->zero[source];
        if (state->head[node] >= 0)
            force_value(state, node, index, &in1[index], &in0[index]);
    }
}

/* Name of an unknown result bit, or -1. Inputs that follow the first start seen are tried at 0 and at 1, while
   every other unknown input stays unknown, so a known difference holds for any value of those. */
static int follow(const Circuit *circuit, const ChainState *state, int node, const int *code, const word *in1,
                  const word *in0, int bit)
{
    int first = circuit->fanin_at[node], count = circuit->fanin_at[node + 1] - first;
    int start = -1;
    word try1[MAX_FANIN], try0[MAX_FANIN];
    for (int index = 0; index < count; index++) {
        word value1 = (in1[index] >> bit) & 1, value0 = (in0[index] >> bit) & 1;
        try1[index] = value1 ? 3 : 0;
        try0[index] = value0 ? 3 : 0;
        if (value1 | value0)
            continue;
        int name = state->name[(long)circuit->fanin[first + index] * 64 + bit];
        if (name < 0)
            continue;
        if (start < 0)
            start = name >> 1;
        if (name >> 1 != start)
            continue;
        /* pattern bit 0 tries the start value 0, bit 1 tries 1 */
        word when_one = (name & 1) ? 1 : 2;
        try1[index] = when_one;
        try0[index] = 3 & ~when_one;
    }
    if (start < 0)
        return -1;
    word out1, out0;
    run(code, try1, try0, &out1, &out0);
    if ((out1 & 3) == 2 && (out0 & 3) == 1)
        return 2 * start;
    if ((out1 & 3) == 1 && (out0 & 3) == 2)
        return 2 * start + 1;
    return -1;
}

static void evaluate_all(const ChainJob *job, ChainState *state)
{
    const Circuit *circuit = job->circuit;
    word in1[MAX_FANIN], in0[MAX_FANIN];
    for (int index = 0; index < job->evaluated; index++) {
        int node = job->order[index];
        int kind = circuit->kind[node];
        if (is_source(kind) || kind == CAPTURE || kind == PULSED)
            continue;
        gather(circuit, state, node, in1, in0);
        word out1, out0;
        int *name = state->name + (long)node * 64;
        if (kind == GCLK) {
            /* the latch is open while the clock pin is low */
            word open = in0[0], unsure = ~(in0[0] | in1[0]);
            word keep1 = state->latch1[node], keep0 = state->latch0[node];
            word new1 = (open & in1[1]) | (unsure & keep1 & in1[1]) | (in1[0] & keep1);
            word new0 = (open & in0[1]) | (unsure & keep0 & in0[1]) | (in1[0] & keep0);
            int *latch = state->latch_name + (long)node * 64;
            int *enable = state->name + (long)circuit->fanin[circuit->fanin_at[node] + 1] * 64;
            int *clock = state->name + (long)circuit->fanin[circuit->fanin_at[node]] * 64;
            state->latch1[node] = new1;
            state->latch0[node] = new0;
            out1 = in1[0] & new1;
            out0 = in0[0] | new0;
            if (state->head[node] >= 0)
                force_value(state, node, -1, &out1, &out0);
            for (word bits = ~(new1 | new0); bits; bits &= bits - 1) {
                int bit = __builtin_ctzll(bits);
                if ((open >> bit) & 1)
                    latch[bit] = enable[bit] >= 0 ? enable[bit] : 2 * state->fresh[bit]++;
                else if ((unsure >> bit) & 1)
                    latch[bit] = 2 * state->fresh[bit]++;
            }
            for (word bits = ~(out1 | out0); bits; bits &= bits - 1) {
                int bit = __builtin_ctzll(bits);
                if ((in1[0] >> bit) & 1)
                    name[bit] = latch[bit];
                else if ((new1 >> bit) & 1)
                    name[bit] = clock[bit];
                else
                    name[bit] = -1;
            }
        } else {
            const int *code = circuit->program + circuit->program_at[node];
            run(code, in1, in0, &out1, &out0);
            if (state->head[node] >= 0)
                force_value(state, node, -1, &out1, &out0);
            if (job->named[node]) {
                int first = circuit->fanin_at[node];
                int unary = circuit->fanin_at[node + 1] - first == 1 && code[0] == OP_PUSH ?
                    (code[2] == OP_END ? 0 : code[2] == OP_NOT && code[3] == OP_END ? 1 : -1) : -1;
                const int *input = state->name + (long)circuit->fanin[first] * 64;
                for (word bits = ~(out1 | out0); bits; bits &= bits - 1) {
                    int bit = __builtin_ctzll(bits);
                    if (unary >= 0)
                        name[bit] = input[bit] >= 0 ? input[bit] ^ unary : -1;
                    else
                        name[bit] = follow(circuit, state, node, code, in1, in0, bit);
                }
            }
        }
        state->one[node] = out1;
        state->zero[node] = out0;
    }
}

static void set_sources(const ChainJob *job, ChainState *state, int vector, int clock_high)
{
    for (int index = 0; index < job->inputs; index++) {
        int node = job->input_node[index];
        signed char value = job->stimulus[(long)vector * job->inputs + index];
        state->one[node] = value == 1 ? ALL : 0;
        state->zero[node] = value == 0 ? ALL : 0;
        if (state->head[node] >= 0)
            force_value(state, node, -1, &state->one[node], &state->zero[node]);
    }
    for (int index = 0; index < job->clocks; index++) {
        int node = job->clock_node[index];
        state->one[node] = clock_high ? ALL : 0;
        state->zero[node] = clock_high ? 0 : ALL;
        if (state->head[node] >= 0)
            force_value(state, node, -1, &state->one[node], &state->zero[node]);
    }
}

/* Update the registers after an evaluation: clock edges first, then the asynchronous clear. Returns whether any
   stored value changed. Edge mode 0 only records the clocks, 1 takes the data recorded before a rise, and 2 makes
   a rise unknown, since no data was recorded for it. */
static int update_flops(const ChainJob *job, ChainState *state, int edge_mode)
{
    const Circuit *circuit = job->circuit;
    word in1[MAX_FANIN], in0[MAX_FANIN];
    int changed = 0;
    for (int index = 0; index < job->registers; index++) {
        int flop = job->register_list[index];
        int node = circuit->flop_capture[flop], stored = circuit->flop_state[flop];
        int clock_slot = circuit->flop_clock_slot[flop];
        gather(circuit, state, node, in1, in0);
        word clock1 = in1[clock_slot], clock0 = in0[clock_slot];
        int *clock_name = state->clock_name + (long)flop * 64;
        int *name = state->name + (long)stored * 64;
        int *next_name = state->next_name + (long)flop * 64;
        int clock_source = circuit->fanin[circuit->fanin_at[node] + clock_slot];
        int *now_name = state->name + (long)clock_source * 64;
        word old1 = state->one[stored], old0 = state->zero[stored];
        word value1 = old1, value0 = old0;
        word lost = 0, taken = 0;
        if (edge_mode) {
            word sure = state->clock0[flop] & clock1;
            word maybe = ~state->clock1[flop] & ~clock0 & ~sure;
            /* an unknown clock that keeps its name has not moved */
            for (word bits = maybe & ~state->clock1[flop] & ~state->clock0[flop] & ~clock1 & ~clock0; bits;
                 bits &= bits - 1) {
                int bit = __builtin_ctzll(bits);
                if (clock_name[bit] >= 0 && clock_name[bit] == now_name[bit])
                    maybe &= ~((word)1 << bit);
            }
            if (edge_mode == 1) {
                value1 = (value1 & ~sure) | (state->next1[flop] & sure);
                value0 = (value0 & ~sure) | (state->next0[flop] & sure);
                value1 &= ~maybe | state->next1[flop];
                value0 &= ~maybe | state->next0[flop];
                taken = sure;
                lost = maybe;
            } else {
                value1 &= ~(maybe | sure);
                value0 &= ~(maybe | sure);
                lost = maybe | sure;
            }
        }
        word clear1, clear0;
        run(circuit->program + circuit->flop_clear_at[flop], in1, in0, &clear1, &clear0);
        /* a sure clear gives 0, an unsure one can only lose a 1 */
        value1 &= clear0;
        value0 |= clear1;
        lost |= ~clear0;
        /* whatever a register stores is one value, so an unknown without a name becomes a new start */
        for (word bits = (lost | taken) & ~(value1 | value0); bits; bits &= bits - 1) {
            int bit = __builtin_ctzll(bits);
            name[bit] = ((lost >> bit) & 1) ? -1 : next_name[bit];
            if (name[bit] < 0)
                name[bit] = 2 * state->fresh[bit]++;
        }
        if (value1 != old1 || value0 != old0) {
            state->one[stored] = value1;
            state->zero[stored] = value0;
            changed = 1;
        }
        state->clock1[flop] = clock1;
        state->clock0[flop] = clock0;
        for (word bits = ~(clock1 | clock0); bits; bits &= bits - 1) {
            int bit = __builtin_ctzll(bits);
            clock_name[bit] = now_name[bit];
        }
    }
    return changed;
}

static void record_next(const ChainJob *job, ChainState *state)
{
    const Circuit *circuit = job->circuit;
    word in1[MAX_FANIN], in0[MAX_FANIN];
    for (int index = 0; index < job->registers; index++) {
        int flop = job->register_list[index];
        int node = circuit->flop_capture[flop];
        gather(circuit, state, node, in1, in0);
        const int *code = circuit->program + circuit->flop_next_at[flop];
        run(code, in1, in0, &state->next1[flop], &state->next0[flop]);
        int *next_name = state->next_name + (long)flop * 64;
        int first = circuit->fanin_at[node];
        const int *shifted = state->name + (long)circuit->fanin[first + job->scan_in_slot[flop]] * 64;
        word shifting = in1[job->scan_enable_slot[flop]];
        for (word bits = ~(state->next1[flop] | state->next0[flop]); bits; bits &= bits - 1) {
            int bit = __builtin_ctzll(bits);
            /* with the scan enable surely high the next value is the scan data itself */
            if ((shifting >> bit) & 1)
                next_name[bit] = shifted[bit];
            else
                next_name[bit] = follow(circuit, state, node, code, in1, in0, bit);
        }
    }
}

/* After the rising clock the registers are not settled again, since the next vector evaluates every node
   before its strobe. */
static void settle(const ChainJob *job, ChainState *state, int edge_mode)
{
    evaluate_all(job, state);
    int changed = update_flops(job, state, edge_mode);
    for (int round = 0; changed && edge_mode != 1 && round < 8; round++) {
        evaluate_all(job, state);
        changed = update_flops(job, state, 0);
    }
}

static void reset_state(const ChainJob *job, ChainState *state)
{
    const Circuit *circuit = job->circuit;
    int nodes = circuit->nodes;
    for (int node = 0; node < nodes; node++) {
        state->one[node] = circuit->kind[node] == CONST1 ? ALL : 0;
        state->zero[node] = circuit->kind[node] == CONST0 ? ALL : 0;
        state->latch1[node] = state->latch0[node] = 0;
        state->head[node] = -1;
    }
    for (long index = 0; index < (long)nodes * 64; index++) {
        state->name[index] = -1;
        state->latch_name[index] = 2 * (circuit->flops + (int)(index / 64));
    }
    for (int flop = 0; flop < circuit->flops; flop++) {
        state->clock1[flop] = state->clock0[flop] = state->next1[flop] = state->next0[flop] = 0;
        for (int bit = 0; bit < 64; bit++) {
            state->clock_name[(long)flop * 64 + bit] = -1;
            state->next_name[(long)flop * 64 + bit] = -1;
        }
    }
    for (int index = 0; index < job->registers; index++) {
        int flop = job->register_list[index];
        for (int bit = 0; bit < 64; bit++)
            state->name[(long)circuit->flop_state[flop] * 64 + bit] = 2 * flop;
    }
    for (int index = 0; index < 64 * job->strobes; index++)
        state->first_start[index] = -1;
    for (int bit = 0; bit < 64; bit++)
        state->fresh[bit] = circuit->flops + nodes;
    state->forces = 0;
}

static void chain_word(ChainJob *job, ChainState *state, int first, int count)
{
    Circuit *circuit = job->circuit;
    int nodes = circuit->nodes;
    reset_state(job, state);
    for (int index = 0; index < count; index++) {
        int fault = first + index, node = job->fault_node[fault];
        Force *force = &state->force[state->forces];
        force->slot = job->fault_slot[fault];
        force->force0 = job->fault_value[fault] ? 0 : (word)1 << index;
        force->force1 = job->fault_value[fault] ? (word)1 << index : 0;
        force->next = state->head[node];
        state->head[node] = state->forces++;
    }
    for (int node = 0; node < nodes; node++)
        if (state->head[node] >= 0 && (circuit->kind[node] == CONST0 || circuit->kind[node] == CONST1))
            force_value(state, node, -1, &state->one[node], &state->zero[node]);
    word active = count >= 64 ? ALL : (((word)1 << count) - 1);
    word found = 0, maybe = 0;
    int *detect_vector = job->detect_vector + first, *detect_strobe = job->detect_strobe + first;
    int *possible_vector = job->possible_vector + first, *possible_strobe = job->possible_strobe + first;
    int *detect_kind = job->detect_kind + first;
    for (int index = 0; index < count; index++)
        detect_vector[index] = detect_strobe[index] = possible_vector[index] = possible_strobe[index] =
            detect_kind[index] = -1;

    for (int vector = 0; vector < job->vectors; vector++) {
        set_sources(job, state, vector, 0);
        /* the first evaluation only sets the clocks, since the start value is unknown anyway */
        settle(job, state, vector ? 2 : 0);
        record_next(job, state);
        for (int strobe = 0; strobe < job->strobes; strobe++) {
            if (!job->compare[(long)vector * job->strobes + strobe])
                continue;
            int node = job->strobe_node[strobe];
            signed char good = job->expected[(long)vector * job->strobes + strobe];
            if (good == 2)
                continue;
            word hard = (good ? state->zero[node] : state->one[node]) & active & ~found;
            word plain = hard;
            word unknown = ~(state->one[node] | state->zero[node]) & active & ~found;
            for (word bits = unknown; bits; bits &= bits - 1) {
                int bit = __builtin_ctzll(bits);
                int name = state->name[(long)node * 64 + bit];
                if (name < 0)
                    continue;
                int needed = good ^ (name & 1);
                int *start = state->first_start + bit * job->strobes + strobe;
                int *value = state->first_value + bit * job->strobes + strobe;
                if (*start < 0) {
                    *start = name >> 1;
                    *value = needed;
                } else if (*start == name >> 1 && *value != needed) {
                    hard |= (word)1 << bit;
                }
            }
            word soft = unknown & ~hard & ~maybe;
            while (hard) {
                int bit = __builtin_ctzll(hard);
                hard &= hard - 1;
                detect_vector[bit] = vector;
                detect_strobe[bit] = strobe;
                /* 0: a plain difference, 1: opposite values needed of one named unknown start */
                detect_kind[bit] = (plain >> bit) & 1 ? 0 : 1;
                found |= (word)1 << bit;
            }
            while (soft) {
                int bit = __builtin_ctzll(soft);
                soft &= soft - 1;
                possible_vector[bit] = vector;
                possible_strobe[bit] = strobe;
                maybe |= (word)1 << bit;
            }
        }
        if (found == active)
            break;
        if (job->pulse[vector]) {
            set_sources(job, state, vector, 1);
            settle(job, state, 1);
        }
    }
}

static ChainState *new_state(const Circuit *circuit, int strobes)
{
    ChainState *state = calloc(1, sizeof(ChainState));
    int nodes = circuit->nodes, flops = circuit->flops + 1;
    state->one = malloc(sizeof(word) * nodes);
    state->zero = malloc(sizeof(word) * nodes);
    state->latch1 = malloc(sizeof(word) * nodes);
    state->latch0 = malloc(sizeof(word) * nodes);
    state->clock1 = malloc(sizeof(word) * flops);
    state->clock0 = malloc(sizeof(word) * flops);
    state->next1 = malloc(sizeof(word) * flops);
    state->next0 = malloc(sizeof(word) * flops);
    state->head = malloc(sizeof(int) * nodes);
    state->force = malloc(sizeof(Force) * 64);
    state->name = malloc(sizeof(int) * 64 * (long)nodes);
    state->latch_name = malloc(sizeof(int) * 64 * (long)nodes);
    state->clock_name = malloc(sizeof(int) * 64 * (long)flops);
    state->next_name = malloc(sizeof(int) * 64 * (long)flops);
    state->first_start = malloc(sizeof(int) * 64 * (strobes + 1));
    state->first_value = malloc(sizeof(int) * 64 * (strobes + 1));
    return state;
}

static void free_state(ChainState *state)
{
    free(state->one); free(state->zero); free(state->latch1); free(state->latch0); free(state->clock1);
    free(state->clock0); free(state->next1); free(state->next0); free(state->head); free(state->force);
    free(state->name); free(state->latch_name); free(state->clock_name); free(state->next_name);
    free(state->first_start); free(state->first_value);
    free(state);
}

static void *chain_worker(void *argument)
{
    ChainJob *job = argument;
    ChainState *state = new_state(job->circuit, job->strobes);
    for (;;) {
        pthread_mutex_lock(job->lock);
        int word_index = job->next_word++;
        pthread_mutex_unlock(job->lock);
        int first = word_index * 64;
        if (first >= job->faults)
            break;
        int count = job->faults - first < 64 ? job->faults - first : 64;
        chain_word(job, state, first, count);
    }
    free_state(state);
    return NULL;
}

/* Runs the good machine when expected is filled with -1, else the faults against it. */
void chain_test(void *handle, int vectors, int inputs, const int *input_node, const signed char *stimulus,
                int clocks, const int *clock_node, const unsigned char *pulse, int strobes, const int *strobe_node,
                const unsigned char *compare, const unsigned char *named, const int *scan_in_slot,
                const int *scan_enable_slot, signed char *expected, int evaluated,
                const int *order,
                int registers, const int *register_list, int faults, const int *fault_node, const int *fault_slot,
                const int *fault_value, int threads, int *detect_vector, int *detect_strobe, int *possible_vector,
                int *possible_strobe, int *detect_kind)
{
    Circuit *circuit = handle;
    pthread_mutex_t lock = PTHREAD_MUTEX_INITIALIZER;
    ChainJob job = {circuit, vectors, inputs, clocks, strobes, evaluated, registers, stimulus, input_node,
                    clock_node, strobe_node, order, register_list, pulse, compare, named, scan_in_slot,
                    scan_enable_slot, expected, faults, fault_node,
                    fault_slot, fault_value, 0, &lock, detect_vector, detect_strobe, possible_vector,
                    possible_strobe, detect_kind};
    if (expected[0] == -1) {
        /* good machine: one word without faults, whose strobes become the expected values */
        ChainState *state = new_state(circuit, strobes);
        reset_state(&job, state);
        for (int vector = 0; vector < vectors; vector++) {
            set_sources(&job, state, vector, 0);
            settle(&job, state, vector ? 2 : 0);
            record_next(&job, state);
            for (int strobe = 0; strobe < strobes; strobe++) {
                int node = strobe_node[strobe];
                expected[(long)vector * strobes + strobe] = (state->one[node] & 1) ? 1 : (state->zero[node] & 1) ? 0 : 2;
            }
            if (pulse[vector]) {
                set_sources(&job, state, vector, 1);
                settle(&job, state, 1);
            }
        }
        free_state(state);
        return;
    }
    if (threads < 1) threads = 1;
    if (threads > 4) threads = 4;
    pthread_t thread[4];
    for (int index = 0; index < threads; index++)
        pthread_create(&thread[index], NULL, chain_worker, &job);
    for (int index = 0; index < threads; index++)
        pthread_join(thread[index], NULL);
}

/* MEMORY PATTERNS */
/* A memory pattern pulses core_clk on several frames with the inputs held. The SRAMs are modelled between
   the frames, and every unknown control makes the contents or the read data unknown. */
#define MAX_WRITES 4
#define MAX_MACROS 16

typedef struct {
    int pulses;
    const int *pulse, *address, *din, *bm;
    int enable[3];  /* MEN, WEN, REN */
} Port;

typedef struct {
    int width, address_bits, select;
    Port port[2];  /* functional, BIST */
    const int *dout;
} Macro;

typedef struct {
    word dout1[64], dout0[64];
    word poisoned;
    int writes[64];
    int address[64][MAX_WRITES];
    word value1[64][MAX_WRITES], value0[64][MAX_WRITES];
} Memory;

typedef struct {
    int count;
    Macro macro[MAX_MACROS];
} Macros;

static int read_macros(Macros *macros, int count, const int *layout)
{
    if (count > MAX_MACROS)
        return -1;
    macros->count = count;
    const int *at = layout;
    for (int index = 0; index < count; index++) {
        Macro *macro = &macros->macro[index];
        macro->width = *at++;
        macro->address_bits = *at++;
        macro->select = *at++;
        if (macro->width > 64 || macro->address_bits > 30)
            return -1;
        for (int side = 0; side < 2; side++) {
            Port *port = &macro->port[side];
            port->pulses = *at++;
            if (port->pulses < 1 || port->pulses > 64)
                return -1;
            port->pulse = at;
            at += port->pulses;
            for (int pin = 0; pin < 3; pin++)
                port->enable[pin] = *at++;
            port->address = at;
            at += macro->address_bits;
            port->din = at;
            at += macro->width;
            port->bm = at;
            at += macro->width;
        }
        macro->dout = at;
        at += macro->width;
    }
    return 0;
}

typedef struct {
    const word *one, *zero, *faulty1, *faulty0;
    const int *seen;
    int epoch;
} View;

static void view_value(const View *view, int node, word *one, word *zero)
{
    if (node < 0) {
        *one = 0;
        *zero = 0;
    } else if (view->seen && view->seen[node] == view->epoch) {
        *one = view->faulty1[node];
        *zero = view->faulty0[node];
    } else {
        *one = view->one[node];
        *zero = view->zero[node];
    }
}

static void memory_clear(Memory *memory)
{
    memset(memory, 0, sizeof(Memory));
}

/* word at an address before this pulse, unknown where never written */
static void memory_lookup(const Memory *memory, int lane, int address, word *one, word *zero)
{
    *one = 0;
    *zero = 0;
    if ((memory->poisoned >> lane) & 1)
        return;
    for (int entry = memory->writes[lane] - 1; entry >= 0; entry--)
        if (memory->address[lane][entry] == address) {
            *one = memory->value1[lane][entry];
            *zero = memory->value0[lane][entry];
            return;
        }
}

static void memory_store(Memory *memory, int lane, int address, word one, word zero)
{
    for (int entry = 0; entry < memory->writes[lane]; entry++)
        if (memory->address[lane][entry] == address) {
            memory->value1[lane][entry] = one;
            memory->value0[lane][entry] = zero;
            return;
        }
    if (memory->writes[lane] == MAX_WRITES) {
        memory->poisoned |= (word)1 << lane;
        return;
    }
    int entry = memory->writes[lane]++;
    memory->address[lane][entry] = address;
    memory->value1[lane][entry] = one;
    memory->value0[lane][entry] = zero;
}

static word bus_lane(const View *view, const int *nodes, int count, int lane, word *known)
{
    word value = 0, sure = 0;
    for (int bit = 0; bit < count; bit++) {
        word one, zero;
        view_value(view, nodes[bit], &one, &zero);
        value |= ((one >> lane) & 1) << bit;
        sure |= (((one | zero) >> lane) & 1) << bit;
    }
    *known = sure;
    return value;
}

/* clock edge and enables of one port before the pulse */
typedef struct {
    word pulse1, pulse0, men1, men0, wen1, wen0, ren1, ren0;
} Controls;

static void port_controls(const Port *port, const View *view, Controls *controls)
{
    controls->pulse1 = ALL;
    controls->pulse0 = 0;
    for (int index = 0; index < port->pulses; index++) {
        word one, zero;
        view_value(view, port->pulse[index], &one, &zero);
        controls->pulse1 &= one;
        controls->pulse0 |= zero;
    }
    view_value(view, port->enable[0], &controls->men1, &controls->men0);
    view_value(view, port->enable[1], &controls->wen1, &controls->wen0);
    view_value(view, port->enable[2], &controls->ren1, &controls->ren0);
}

/* One rising edge of the macro clock, following the kit's behavioral model with unknowns made pessimistic.
   A_BIST_EN selects the port in every lane where it is known, and an unknown select makes the lane blind
   unless neither port's clock can pulse. */
static void memory_step(const Macro *macro, Memory *memory, const View *view, word valid)
{
    word width_mask = macro->width == 64 ? ALL : (((word)1 << macro->width) - 1);
    Controls side[2];
    port_controls(&macro->port[0], view, &side[0]);
    port_controls(&macro->port[1], view, &side[1]);
    word select1, select0;
    view_value(view, macro->select, &select1, &select0);
    word idle = (select0 & side[0].pulse0) | (select1 & side[1].pulse0) | (side[0].pulse0 & side[1].pulse0);
    for (word lanes = valid & ~idle; lanes; lanes &= lanes - 1) {
        int lane = __builtin_ctzll(lanes);
        word bit = (word)1 << lane;
        if (!((select1 | select0) & bit)) {
            memory->poisoned |= bit;
            memory->dout1[lane] = memory->dout0[lane] = 0;
            continue;
        }
        int chosen = (select1 & bit) != 0;
        const Port *port = &macro->port[chosen];
        const Controls *controls = &side[chosen];
        int blind = !(controls->pulse1 & bit);
        if (!blind && (controls->men0 & bit))
            continue;
        if (blind || !(controls->men1 & bit) || !((controls->wen1 | controls->wen0) & bit)) {
            memory->poisoned |= bit;
            memory->dout1[lane] = memory->dout0[lane] = 0;
            continue;
        }
        int write = (controls->wen1 & bit) != 0;
        int read = (controls->ren1 & bit) != 0, maybe_read = !(controls->ren0 & bit);
        word known;
        int address = (int)bus_lane(view, port->address, macro->address_bits, lane, &known);
        word all_known = ((word)1 << macro->address_bits) - 1;
        if (known != all_known) {
            if (write)
                memory->poisoned |= bit;
            if (maybe_read)
                memory->dout1[lane] = memory->dout0[lane] = 0;
            continue;
        }
        word old1, old0, value1, value0;
        memory_lookup(memory, lane, address, &old1, &old0);
        if (write) {
            word din_known, bm_known;
            word din = bus_lane(view, port->din, macro->width, lane, &din_known);
            word bm = bus_lane(view, port->bm, macro->width, lane, &bm_known);
            word din1 = din & din_known, din0 = ~din & din_known;
            word bm1 = bm & bm_known, bm0 = ~bm & bm_known;
            value1 = ((bm1 & din1) | (bm0 & old1)) & width_mask;
            value0 = ((bm1 & din0) | (bm0 & old0) | (din0 & old0)) & width_mask;
            memory_store(memory, lane, address, value1, value0);
        } else {
            value1 = old1;
            value0 = old0;
        }
        if (read) {
            memory->dout1[lane] = value1;
            memory->dout0[lane] = value0;
        } else if (maybe_read) {
            memory->dout1[lane] &= value1;
            memory->dout0[lane] &= value0;
        }
    }
}

static void memory_outputs(const Macro *macro, const Memory *memory, word *one, word *zero)
{
    for (int bit = 0; bit < macro->width; bit++) {
        int node = macro->dout[bit];
        if (node < 0)
            continue;
        word value1 = 0, value0 = 0;
        for (int lane = 0; lane < 64; lane++) {
            value1 |= ((memory->dout1[lane] >> bit) & 1) << lane;
            value0 |= ((memory->dout0[lane] >> bit) & 1) << lane;
        }
        one[node] = value1;
        zero[node] = value0;
    }
}

static void evaluate_frame(const Circuit *circuit, word *one, word *zero)
{
    word in1[MAX_FANIN], in0[MAX_FANIN];
    for (int index = 0; index < circuit->nodes; index++) {
        int node = circuit->order[index];
        int kind = circuit->kind[node];
        if (kind == CONST0) { one[node] = 0; zero[node] = ALL; continue; }
        if (kind == CONST1) { one[node] = ALL; zero[node] = 0; continue; }
        if (is_source(kind))
            continue;
        int first = circuit->fanin_at[node], count = circuit->fanin_at[node + 1] - first;
        for (int slot = 0; slot < count; slot++) {
            in1[slot] = one[circuit->fanin[first + slot]];
            in0[slot] = zero[circuit->fanin[first + slot]];
        }
        run(circuit->program + circuit->program_at[node], in1, in0, &one[node], &zero[node]);
    }
}

/* Good machine of up to 64 memory patterns: values of every frame, and the memories before every pulse */
static void memory_good_frames(const Circuit *circuit, const Macros *macros, int frames, const word *one,
                               const word *zero, word valid, word *frame1, word *frame0, Memory *memories)
{
    int nodes = circuit->nodes;
    memcpy(frame1, one, sizeof(word) * nodes);
    memcpy(frame0, zero, sizeof(word) * nodes);
    for (int node = 0; node < nodes; node++)
        if (circuit->kind[node] == XSRC)
            frame1[node] = frame0[node] = 0;
    for (int index = 0; index < macros->count; index++)
        memory_clear(&memories[index]);
    for (int frame = 0; frame < frames; frame++) {
        word *now1 = frame1 + (long)frame * nodes, *now0 = frame0 + (long)frame * nodes;
        evaluate_frame(circuit, now1, now0);
        if (frame + 1 == frames)
            break;
        word *next1 = now1 + nodes, *next0 = now0 + nodes;
        memcpy(next1, now1, sizeof(word) * nodes);
        memcpy(next0, now0, sizeof(word) * nodes);
        for (int flop = 0; flop < circuit->flops; flop++) {
            next1[circuit->flop_state[flop]] = now1[circuit->flop_capture[flop]];
            next0[circuit->flop_state[flop]] = now0[circuit->flop_capture[flop]];
        }
        View view = {now1, now0, NULL, NULL, NULL, 0};
        for (int index = 0; index < macros->count; index++) {
            Memory *before = &memories[(long)frame * macros->count + index];
            Memory *after = &memories[(long)(frame + 1) * macros->count + index];
            memcpy(after, before, sizeof(Memory));
            memory_step(&macros->macro[index], after, &view, valid);
            memory_outputs(&macros->macro[index], after, next1, next0);
        }
    }
}

int memory_good(void *handle, int frames, int macro_count, const int *layout, const word *one, const word *zero,
                word valid, word *first1, word *first0, word *last1, word *last0)
{
    Circuit *circuit = handle;
    Macros macros;
    if (frames < 1 || read_macros(&macros, macro_count, layout) < 0)
        return -1;
    int nodes = circuit->nodes;
    word *frame1 = malloc(sizeof(word) * nodes * frames), *frame0 = malloc(sizeof(word) * nodes * frames);
    Memory *memories = malloc(sizeof(Memory) * (macro_count + 1) * frames);
    memory_good_frames(circuit, &macros, frames, one, zero, valid, frame1, frame0, memories);
    memcpy(first1, frame1, sizeof(word) * nodes);
    memcpy(first0, frame0, sizeof(word) * nodes);
    memcpy(last1, frame1 + (long)(frames - 1) * nodes, sizeof(word) * nodes);
    memcpy(last0, frame0 + (long)(frames - 1) * nodes, sizeof(word) * nodes);
    free(frame1); free(frame0); free(memories);
    return 0;
}

static int macro_touched(const Macro *macro, const int *seen, int epoch)
{
    if (macro->select >= 0 && seen[macro->select] == epoch)
        return 1;
    for (int side = 0; side < 2; side++) {
        const Port *port = &macro->port[side];
        const int *groups[5] = {port->pulse, port->enable, port->address, port->din, port->bm};
        int sizes[5] = {port->pulses, 3, macro->address_bits, macro->width, macro->width};
        for (int group = 0; group < 5; group++)
            for (int item = 0; item < sizes[group]; item++)
                if (groups[group][item] >= 0 && seen[groups[group][item]] == epoch)
                    return 1;
    }
    return 0;
}

typedef struct {
    const Circuit *circuit;
    const Macros *macros;
    int frames, outputs;
    const word *frame1, *frame0;
    const Memory *memories;
    word valid;
    const int *fault_node, *fault_slot, *fault_value;
    int first, last;
    int *detect_bit, *detect_rank, *possible_bit, *possible_rank;
} MemoryJob;

typedef struct {
    word *faulty1, *faulty0;
    int *seen, *queued, *bucket_at, *bucket_size, *bucket, *changed;
    int changes;
} Work;

/* Faulty values of one frame from the fault site and from seeds at source nodes, in level order */
static void propagate(const Circuit *circuit, Work *work, int epoch, const word *one, const word *zero, word valid,
                      int site, int slot, int value, int seeds, const int *seed_node, const word *seed1,
                      const word *seed0)
{
    word in1[MAX_FANIN], in0[MAX_FANIN];
    int low = circuit->levels, high = -1;
    work->changes = 0;

#define QUEUE(target) do { \
        int queued_node = (target); \
        if (work->queued[queued_node] != epoch) { \
            work->queued[queued_node] = epoch; \
            int queued_level = circuit->level[queued_node]; \
            work->bucket[work->bucket_at[queued_level] + work->bucket_size[queued_level]++] = queued_node; \
            if (queued_level < low) low = queued_level; \
            if (queued_level > high) high = queued_level; \
        } \
    } while (0)

    for (int index = 0; index < seeds; index++) {
        int node = seed_node[index];
        if (!(((seed1[index] ^ one[node]) | (seed0[index] ^ zero[node])) & valid))
            continue;
        work->faulty1[node] = seed1[index];
        work->faulty0[node] = seed0[index];
        work->seen[node] = epoch;
        work->changed[work->changes++] = node;
        for (int edge = circuit->fanout_at[node]; edge < circuit->fanout_at[node + 1]; edge++)
            QUEUE(circuit->fanout[edge]);
    }
    QUEUE(site);
    while (low <= high) {
        if (work->bucket_size[low] == 0) { low++; continue; }
        int node = work->bucket[work->bucket_at[low] + --work->bucket_size[low]];
        word out1, out0;
        if (node == site && slot < 0) {
            out1 = value ? ALL : 0;
            out0 = value ? 0 : ALL;
        } else if (is_source(circuit->kind[node])) {
            continue;
        } else {
            int first = circuit->fanin_at[node], count = circuit->fanin_at[node + 1] - first;
            for (int index = 0; index < count; index++) {
                int source = circuit->fanin[first + index];
                if (work->seen[source] == epoch) {
                    in1[index] = work->faulty1[source];
                    in0[index] = work->faulty0[source];
                } else {
                    in1[index] = one[source];
                    in0[index] = zero[source];
                }
            }
            if (node == site) {
                in1[slot] = value ? ALL : 0;
                in0[slot] = value ? 0 : ALL;
            }
            run(circuit->program + circuit->program_at[node], in1, in0, &out1, &out0);
        }
        if (!(((out1 ^ one[node]) | (out0 ^ zero[node])) & valid))
            continue;
        work->faulty1[node] = out1;
        work->faulty0[node] = out0;
        work->seen[node] = epoch;
        work->changed[work->changes++] = node;
        for (int edge = circuit->fanout_at[node]; edge < circuit->fanout_at[node + 1]; edge++)
            QUEUE(circuit->fanout[edge]);
    }
#undef QUEUE
}

static void *memory_worker(void *argument)
{
    MemoryJob *job = argument;
    const Circuit *circuit = job->circuit;
    const Macros *macros = job->macros;
    int nodes = circuit->nodes;
    Work work;
    work.faulty1 = malloc(sizeof(word) * nodes);
    work.faulty0 = malloc(sizeof(word) * nodes);
    work.seen = calloc(nodes, sizeof(int));
    work.queued = calloc(nodes, sizeof(int));
    work.bucket_at = calloc(circuit->levels + 1, sizeof(int));
    work.bucket_size = calloc(circuit->levels, sizeof(int));
    work.bucket = malloc(sizeof(int) * (nodes + 1));
    work.changed = malloc(sizeof(int) * (nodes + 1));
    int *level_count = calloc(circuit->levels, sizeof(int));
    for (int node = 0; node < nodes; node++)
        level_count[circuit->level[node]]++;
    for (int level = 0; level < circuit->levels; level++)
        work.bucket_at[level + 1] = work.bucket_at[level] + level_count[level];
    int *flop_of_capture = malloc(sizeof(int) * nodes);
    for (int node = 0; node < nodes; node++)
        flop_of_capture[node] = -1;
    for (int flop = 0; flop < circuit->flops; flop++)
        flop_of_capture[circuit->flop_capture[flop]] = flop;
    int capacity = circuit->flops + 64 * macros->count + 1;
    int *seed_node = malloc(sizeof(int) * capacity);
    word *seed1 = malloc(sizeof(word) * capacity), *seed0 = malloc(sizeof(word) * capacity);
    Memory *faulty_memory = malloc(sizeof(Memory) * (macros->count + 1));
    int diverged[MAX_MACROS];
    int epoch = 0;

    for (int fault = job->first; fault < job->last; fault++) {
        int site = job->fault_node[fault], slot = job->fault_slot[fault], value = job->fault_value[fault];
        int best_bit = 64, best_rank = 0x7fffffff, maybe_bit = 64, maybe_rank = 0x7fffffff;
        int seeds = 0;
        for (int index = 0; index < macros->count; index++)
            diverged[index] = 0;
        for (int frame = 0; frame < job->frames; frame++) {
            const word *one = job->frame1 + (long)frame * nodes, *zero = job->frame0 + (long)frame * nodes;
            epoch++;
            propagate(circuit, &work, epoch, one, zero, job->valid, site, slot, value, seeds, seed_node, seed1,
                      seed0);
            int last = frame + 1 == job->frames;
            for (int index = 0; index < work.changes; index++) {
                int node = work.changed[index];
                int rank = circuit->rank[node];
                if (rank < 0)
                    continue;
                if (frame == 0 ? circuit->kind[node] != OUTPUT : (!last || circuit->kind[node] != CAPTURE))
                    continue;
                word hard = ((one[node] & work.faulty0[node]) | (zero[node] & work.faulty1[node])) & job->valid;
                word soft = (one[node] | zero[node]) & ~(work.faulty1[node] | work.faulty0[node]) & job->valid;
                if (hard) {
                    int bit = __builtin_ctzll(hard);
                    if (bit < best_bit || (bit == best_bit && rank < best_rank)) { best_bit = bit; best_rank = rank; }
                }
                if (soft) {
                    int bit = __builtin_ctzll(soft);
                    if (bit < maybe_bit || (bit == maybe_bit && rank < maybe_rank)) { maybe_bit = bit; maybe_rank = rank; }
                }
            }
            if (last)
                break;
            /* next frame: registers that captured a difference, then the memories */
            seeds = 0;
            for (int index = 0; index < work.changes; index++) {
                int node = work.changed[index];
                int flop = flop_of_capture[node];
                if (flop < 0)
                    continue;
                seed_node[seeds] = circuit->flop_state[flop];
                seed1[seeds] = work.faulty1[node];
                seed0[seeds] = work.faulty0[node];
                seeds++;
            }
            for (int macro = 0; macro < macros->count; macro++) {
                if (diverged[macro] || !macro_touched(&macros->macro[macro], work.seen, epoch))
                    continue;
                diverged[macro] = 1;
                memcpy(&faulty_memory[macro], &job->memories[(long)frame * macros->count + macro], sizeof(Memory));
            }
            View view = {one, zero, work.faulty1, work.faulty0, work.seen, epoch};
            for (int macro = 0; macro < macros->count; macro++) {
                if (!diverged[macro])
                    continue;
                const Macro *spec = &macros->macro[macro];
                memory_step(spec, &faulty_memory[macro], &view, job->valid);
                word out1[64], out0[64];
                for (int bit = 0; bit < spec->width; bit++) {
                    word value1 = 0, value0 = 0;
                    for (int lane = 0; lane < 64; lane++) {
                        value1 |= ((faulty_memory[macro].dout1[lane] >> bit) & 1) << lane;
                        value0 |= ((faulty_memory[macro].dout0[lane] >> bit) & 1) << lane;
                    }
                    out1[bit] = value1;
                    out0[bit] = value0;
                }
                for (int bit = 0; bit < spec->width; bit++) {
                    int node = spec->dout[bit];
                    if (node < 0)
                        continue;
                    seed_node[seeds] = node;
                    seed1[seeds] = out1[bit];
                    seed0[seeds] = out0[bit];
                    seeds++;
                }
            }
        }
        job->detect_bit[fault] = best_bit < 64 ? best_bit : -1;
        job->detect_rank[fault] = best_bit < 64 ? best_rank : -1;
        job->possible_bit[fault] = maybe_bit < 64 ? maybe_bit : -1;
        job->possible_rank[fault] = maybe_bit < 64 ? maybe_rank : -1;
    }
    free(work.faulty1); free(work.faulty0); free(work.seen); free(work.queued); free(work.bucket_at);
    free(work.bucket_size); free(work.bucket); free(work.changed); free(level_count); free(flop_of_capture);
    free(seed_node); free(seed1); free(seed0); free(faulty_memory);
    return NULL;
}

int memory_faults(void *handle, int frames, int macro_count, const int *layout, const word *one, const word *zero,
                  word valid, int faults, const int *fault_node, const int *fault_slot, const int *fault_value,
                  int threads, int *detect_bit, int *detect_rank, int *possible_bit, int *possible_rank)
{
    Circuit *circuit = handle;
    Macros macros;
    if (frames < 1 || read_macros(&macros, macro_count, layout) < 0)
        return -1;
    int nodes = circuit->nodes;
    word *frame1 = malloc(sizeof(word) * nodes * frames), *frame0 = malloc(sizeof(word) * nodes * frames);
    Memory *memories = malloc(sizeof(Memory) * (macro_count + 1) * frames);
    memory_good_frames(circuit, &macros, frames, one, zero, valid, frame1, frame0, memories);
    if (threads < 1) threads = 1;
    if (threads > 4) threads = 4;
    pthread_t thread[4];
    MemoryJob job[4];
    for (int index = 0; index < threads; index++) {
        job[index] = (MemoryJob){circuit, &macros, frames, 0, frame1, frame0, memories, valid, fault_node, fault_slot,
                                 fault_value, (int)((long)faults * index / threads),
                                 (int)((long)faults * (index + 1) / threads), detect_bit, detect_rank, possible_bit,
                                 possible_rank};
        pthread_create(&thread[index], NULL, memory_worker, &job[index]);
    }
    for (int index = 0; index < threads; index++)
        pthread_join(thread[index], NULL);
    free(frame1); free(frame0); free(memories);
    return 0;
}
