"""Test case recorder: writes the script that the testbench executes and runs it on the model."""

import os

import minicoy_model as model

MASK32 = 0xFFFFFFFF

OP_END = 0x00
OP_APB_WRITE = 0x01
OP_APB_CHECK = 0x02
OP_APB_POLL = 0x03
OP_WAIT = 0x04
OP_GEN_FFT = 0x05
OP_GEN_EST = 0x06
OP_FFT_START = 0x07
OP_FFT_WAIT = 0x08
OP_EST = 0x09
OP_WHT_WAIT = 0x0A
OP_MEM_CHECK = 0x0B
OP_RESET_CLK = 0x0C
OP_RESET_APB = 0x0D

RESET_NS = 20
SETTLE_CYCLES = 1000
COUNTER_LAG_CYCLES = 400


# Generator

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def signed8(value):
    return value - 256 if value & 0x80 else value


def draw_values(state):
    """Advances a state by one draw and returns (new state, z_0 .. z_3)."""
    r0 = xorshift32(state)
    r1 = xorshift32(r0)
    values = []
    for word in (r0, r1):
        for half in (0, 16):
            values.append((signed8((word >> half) & 0xFF), signed8((word >> (half + 8)) & 0xFF)))
    return r1, values


class Generator:
    def __init__(self, matrix, shift, seed):
        assert seed != 0
        self.matrix = matrix
        self.shift = shift
        self.state = seed

    def draw(self):
        self.state, z = draw_values(self.state)
        samples = []
        for i in range(model.ANTENNAS):
            total = (0, 0)
            for j in range(model.ANTENNAS):
                total = model.add_c(total, model.mul_c(self.matrix[4 * i + j], z[j]))
            samples.append((model.sat12(total[0] >> self.shift), model.sat12(total[1] >> self.shift)))
        return samples


# Packing

def pack_samples(samples):
    word = 0
    for antenna, (i_part, q_part) in enumerate(samples):
        word |= ((i_part & 0xFFF) | ((q_part & 0xFFF) << 12)) << (24 * antenna)
    return word


def pack_command(op, a=0, b=0):
    assert 0 <= a < 1 << 24 and 0 <= b < 1 << 32
    return (op << 56) | (a << 32) | b


class Case:
    """Records the commands of one case and applies each to the model as it goes."""

    def __init__(self, name):
        self.name = name
        self.block = model.Block()
        self.commands = []
        self.matrices = []
        self.memory_items = []
        self.whitened_items = []
        self.fft_generators = [None] * model.CARRIERS
        self.estimate_generators = [None] * model.CARRIERS
        self.settled = [0] * model.SUBBANDS
        self.pending_banks = []
        self.streaming = False
        self.uncertain = set()
        self.statistics = {"saturated": 0, "outputs": 0, "largest": 0, "tones": 0,
                           "clipped_inputs": 0, "inputs": 0}

    @property
    def engine(self):
        return self.block.engine

    def add(self, op, a=0, b=0):
        self.commands.append(pack_command(op, a, b))

    # Registers and waits

    def apb_write(self, address, data):
        self.add(OP_APB_WRITE, address, data)
        self.block.apb_write(address, data)

    def configure(self, ctrl, shift, rho, gain, carriers):
        """Writes WEIGHTS, every CARRIER register given as {carrier: (width, 2x2, l0, k0)}, then CTRL."""
        self.apb_write(model.ADDRESS_WEIGHTS, shift | (rho << 8) | (gain << 16))
        for carrier, (width, pattern_2x2, symbol, offset) in sorted(carriers.items()):
            value = width | (int(pattern_2x2) << 9) | (symbol << 10) | (offset << 16)
            self.apb_write(model.ADDRESS_CARRIER[carrier], value)
        self.apb_write(model.ADDRESS_CTRL, ctrl)
        self.apb_poll(model.ADDRESS_STATUS, 0)

    def apb_poll(self, address, value):
        assert not self.streaming
        self.add(OP_APB_POLL, address, value)
        self.settled = [len(history) - 1 for history in self.engine.history]

    def wait(self, cycles):
        self.add(OP_WAIT, 0, cycles)

    def settle(self):
        """Waits until every close and factorization of the finished streams is written."""
        self.fft_wait()
        for name in ("CLOSES_FULL", "CLOSES_SHORT", "FACTORS"):
            self.apb_poll(model.COUNTER_ADDRESSES[name], self.engine.counters[name])
        self.wait(SETTLE_CYCLES)

    def check_counters(self, names=None):
        self.wait(COUNTER_LAG_CYCLES)
        for name in names or model.COUNTER_ADDRESSES:
            assert name not in self.uncertain, name
            self.add(OP_APB_CHECK, model.COUNTER_ADDRESSES[name], self.engine.counters[name])

    # Generators

    def add_matrix(self, matrix):
        assert len(matrix) == 16
        self.matrices.append(matrix)
        return len(self.matrices) - 1

    def generator_fields(self, carrier, matrix_index, shift):
        return carrier | (shift << 8) | (matrix_index << 16)

    def gen_fft(self, carrier, matrix_index, shift, seed):
        self.add(OP_GEN_FFT, self.generator_fields(carrier, matrix_index, shift), seed)
        self.fft_generators[carrier] = Generator(self.matrices[matrix_index], shift, seed)

    def gen_est(self, carrier, matrix_index, shift, seed):
        self.add(OP_GEN_EST, self.generator_fields(carrier, matrix_index, shift), seed)
        self.estimate_generators[carrier] = Generator(self.matrices[matrix_index], shift, seed)

    # FFT stream

    def fft_start(self, symbol, mask, first, last, spacing, length=0):
        assert 0 <= first <= last < 4096 and 1 <= spacing < 16 and 0 <= length < 1 << 16
        a = length | (spacing << 16)
        b = first | (last << 12) | (symbol << 24) | (mask << 28)
        self.add(OP_FFT_START, a, b)
        self.streaming = True

        carriers = [carrier for carrier in range(model.CARRIERS) if (mask >> carrier) & 1]
        for subcarrier in range(first, last + 1):
            for carrier in carriers:
                samples = self.fft_generators[carrier].draw()
                self.count_inputs(samples)
                self.block.fft(carrier, symbol, subcarrier, samples)

    def fft_wait(self):
        if self.streaming:
            self.add(OP_FFT_WAIT)
            self.streaming = False

    def count_inputs(self, samples):
        for sample in samples:
            for part in sample:
                self.statistics["inputs"] += 1
                if part in (-2048, 2047):
                    self.statistics["clipped_inputs"] += 1

    # Estimates and whitening

    def est(self, group, prbs, measure=False):
        assert len(prbs) == 4 and any(prbs)
        b = group << 20
        for position, count in enumerate(prbs):
            assert 0 <= count <= 16
            b |= count << (5 * position)
        self.add(OP_EST, int(measure), b)

        bank = []
        for position, count in enumerate(prbs):
            subband = 4 * group + position
            generator = self.estimate_generators[subband // model.SUBBANDS_PER_CARRIER]
            for prb in range(count):
                columns = [generator.draw() for _ in range(4)]
                bank.append((subband, prb, columns, self.settled[subband]))
        self.pending_banks.append(bank)

    def candidates(self, subband, start):
        """Factor state by epoch bit over the window in which the bank can be whitened."""
        by_epoch = {}
        for epoch, factor in self.engine.history[subband][start:]:
            assert epoch not in by_epoch, f"{self.name}: subband {subband} written twice in one window"
            by_epoch[epoch] = factor
        return by_epoch

    def wht_wait(self):
        self.add(OP_WHT_WAIT)
        for bank in self.pending_banks:
            for index, (subband, prb, columns, start) in enumerate(bank):
                self.whiten_prb(subband, prb, columns, start, index == len(bank) - 1)
        self.pending_banks = []

    def whiten_prb(self, subband, prb, columns, start, last_prb):
        by_epoch = self.candidates(subband, start)
        outputs = {epoch: model.whiten_prb(factor, columns) for epoch, factor in by_epoch.items()}
        self.engine.count("PRBS_WHITENED")
        identities = [factor is None for factor in by_epoch.values()]
        if all(identities):
            self.engine.count("IDENTITY_PRBS")
        elif any(identities):
            self.uncertain.add("IDENTITY_PRBS")

        for port in range(4):
            header = (subband | (prb << 7) | (port << 11) | (int(last_prb and port == 3) << 13)
                      | (int(0 in outputs) << 14) | (int(1 in outputs) << 15))
            item = header << 192
            for epoch, result in outputs.items():
                item |= pack_samples(result[port]) << (96 * epoch)
                self.count_outputs(result[port])
            self.whitened_items.append(item)

    def count_outputs(self, samples):
        for sample in samples:
            for part in sample:
                self.statistics["outputs"] += 1
                self.statistics["largest"] = max(self.statistics["largest"], abs(part))
                if part in (-2048, 2047):
                    self.statistics["saturated"] += 1

    # Memory reads

    def mem_check(self, subbands):
        first = len(self.memory_items)
        for subband in subbands:
            for bank in range(4):
                for k in range(3):
                    address = 3 * subband + k
                    word = self.engine.memory.get((bank, address))
                    if word is not None:
                        self.memory_items.append((bank << 72) | (address << 64) | word)
        count = len(self.memory_items) - first
        assert count > 0
        self.add(OP_MEM_CHECK, count, first)

    # Resets

    def reset_clk(self):
        assert not self.streaming and not self.pending_banks
        self.add(OP_RESET_CLK, 0, RESET_NS)
        self.block.reset_compute()
        self.settled = [0] * model.SUBBANDS
        self.apb_poll(model.ADDRESS_STATUS, 0)

    def reset_apb(self):
        assert not self.streaming and not self.pending_banks
        self.add(OP_RESET_APB, 0, RESET_NS)
        self.block.reset_apb()
        self.apb_poll(model.ADDRESS_STATUS, 0)

    # Output

    def end(self):
        assert not self.streaming and not self.pending_banks
        self.add(OP_END)

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        mix = [(entry[0] & 0xFFF) | ((entry[1] & 0xFFF) << 12) for matrix in self.matrices for entry in matrix]
        files = {
            "script.hex": (self.commands, 16),
            "mix.hex": (mix, 6),
            "mem.hex": (self.memory_items, 20),
            "wht.hex": (self.whitened_items, 52),
        }
        limits = {"script.hex": 1024, "mix.hex": 1024, "mem.hex": 4096, "wht.hex": 8192}
        for file_name, (items, digits) in files.items():
            assert len(items) <= limits[file_name], (self.name, file_name, len(items))
            with open(os.path.join(path, file_name), "w") as handle:
                handle.write("// Generated by model/gen_cases.py (make model). Do not edit.\n")
                for item in items:
                    handle.write(f"{item:0{digits}x}\n")
