"""Porphyry-CRE reference model"""

import copy

from cost_table import table

WORDS = 128
LEVELS = 6
RATE_MAX = (1 << 29) - 1
ALL_WORDS = (1 << WORDS) - 1

IDLE, BOUND, STREAMING, DRAINING, DONE = range(5)
RESTORE_ENTRY, RESTORE_BEST, COMMIT, SAVE_ENTRY = range(4)

OKAY, SLVERR, DECERR = 0, 2, 3

ID_VALUE = 0x50524331
ADDRESS_ID = 0x000
ADDRESS_SCRATCH = 0x004
ADDRESS_SLICE_QP = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_ERROR = 0x010
ADDRESS_BINS = 0x014
ADDRESS_COMMANDS = 0x018
ADDRESS_COPIED = 0x01C
ADDRESS_INIT = 0x400

COST = table()


class ModelError(Exception):
    pass


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def initial_state(init_value, qp):
    slope = (init_value >> 3) - 4
    offset = (init_value & 7) * 18 + 1
    pre = min(127, max(1, ((slope * (qp - 16)) >> 1) + offset))
    return pre << 3, pre << 7


def pack_context(state0, state1, shift_index):
    return state0 | state1 << 10 | shift_index << 24


def unpack_context(bits):
    return bits & 0x3FF, bits >> 10 & 0x3FFF, bits >> 24 & 0xF


def update_context(bits, value):
    state0, state1, shift_index = unpack_context(bits)
    shift0 = (shift_index >> 2) + 2
    shift1 = (shift_index & 3) + 3 + shift0
    state0 = state0 - (state0 >> shift0) + ((1023 * value) >> shift0)
    state1 = state1 - (state1 >> shift1) + ((16383 * value) >> shift1)
    return pack_context(state0, state1, shift_index)


def bin_cost(bits, value):
    state0, state1, _ = unpack_context(bits)
    index = ((state0 << 4) + state1) >> 8 & 0x7F
    return COST[index] if value else COST[127 - index]


def make_bin(ctx, value, level, candidate, last):
    return ctx << 8 | value << 7 | level << 4 | candidate << 1 | last


def split_bin(payload):
    return (payload >> 8 & 0xFF, payload >> 7 & 1, payload >> 4 & 7,
            payload >> 1 & 7, payload & 1)


def make_command(opcode, level, lane=0, mask=0):
    return opcode << 14 | level << 11 | lane << 8 | mask


def split_command(data):
    return data >> 14 & 3, data >> 11 & 7, data >> 8 & 7, data & 0xFF


class Porphyry:
    """Transaction-level model of one porphyry instance.

    Contents are lists of 56-bit words. A word is None when a reset cut
    off the traffic that was writing it, and reading such a word into a
    bin raises ModelError, so that a case never relies on it.

    The base tags and dirty bits are kept in both modes, because COPIED
    counts the words that they select. With tags=True a copy moves only
    those words, as the hardware does, and the destinations keep their
    other words. With tags=False it moves all 128. The outputs must not
    differ between the two.
    """

    def __init__(self, n_lanes=6, tags=False):
        self.n_lanes = n_lanes
        self.tags = tags
        self.scratch = 0
        self.lanes = [[None] * WORDS for _ in range(n_lanes)]
        self.stores = [[None] * WORDS for _ in range(2 * LEVELS)]
        self.copies = {"full": 0, "dirty": 0, "roots": 0, "words": 0}
        self.reset_core(clean=True)

    # number lanes first, then entry[d] and best[d]
    def lane_object(self, lane):
        return lane

    def entry_object(self, level):
        return self.n_lanes + 2 * level

    def best_object(self, level):
        return self.n_lanes + 2 * level + 1

    def contents(self, obj):
        if obj < self.n_lanes:
            return self.lanes[obj]
        return self.stores[obj - self.n_lanes]

    def entry(self, level):
        return self.contents(self.entry_object(level))

    def best(self, level):
        return self.contents(self.best_object(level))

    # resets
    def reset_core(self, clean=True):
        if not clean:
            for words in self.lanes + self.stores:
                words[:] = [None] * WORDS
        self.state = [IDLE] * self.n_lanes
        self.level = [0] * self.n_lanes
        self.rate = [0] * self.n_lanes
        self.slice_qp = 32
        self.error = 0
        self.bins = 0
        self.commands = 0
        self.copied = 0
        objects = self.n_lanes + 2 * LEVELS
        self.tag = [None] * objects
        self.dirty = [0] * objects

    def reset_axi(self):
        self.scratch = 0

    # bins
    def stream(self, lane, payloads):
        results = []
        for payload in payloads:
            result = self.accept_bin(lane, payload)
            if result is not None:
                results.append(result)
        return results

    def accept_bin(self, lane, payload):
        if self.state[lane] not in (BOUND, STREAMING):
            raise ModelError("lane %d refuses bins in state %d" % (lane, self.state[lane]))
        ctx, value, level, candidate, last = split_bin(payload)
        self.bins = (self.bins + 1) & 0xFFFFFFFF
        self.state[lane] = STREAMING
        if level != self.level[lane]:
            self.error |= 1 << (8 + lane)

        # update and price
        words = self.lanes[lane]
        address, half = ctx >> 1, ctx & 1
        if words[address] is None:
            raise ModelError("lane %d word %d is unknown" % (lane, address))
        old = words[address] >> (28 * half) & 0xFFFFFFF
        new = update_context(old, value)
        words[address] = words[address] & ~(0xFFFFFFF << (28 * half)) | new << (28 * half)
        self.dirty[self.lane_object(lane)] |= 1 << address
        self.rate[lane] = min(RATE_MAX, self.rate[lane] + bin_cost(old, value))

        if not last:
            return None
        result = candidate << 29 | self.rate[lane]
        self.rate[lane] = 0
        self.state[lane] = DONE
        return result

    # commands
    def command(self, data):
        opcode, level, lane, mask = split_command(data)
        restore = opcode in (RESTORE_ENTRY, RESTORE_BEST)
        if level >= LEVELS:
            return self.drop(1)
        if restore and (mask == 0 or mask >> self.n_lanes):
            return self.drop(1)
        if not restore and lane >= self.n_lanes:
            return self.drop(1)
        if not restore and self.state[lane] == IDLE:
            return self.drop(2)

        for named in (self.mask_lanes(mask) if restore else [lane]):
            if self.state[named] in (STREAMING, DRAINING):
                raise ModelError("command %04x names lane %d mid-candidate" % (data, named))

        if restore:
            source = self.entry_object(level) if opcode == RESTORE_ENTRY else self.best_object(level)
            destinations = [self.lane_object(named) for named in self.mask_lanes(mask)]
            self.copy(source, destinations)
            for named in self.mask_lanes(mask):
                self.state[named] = BOUND
                self.level[named] = level
                self.rate[named] = 0
        else:
            target = self.best_object(level) if opcode == COMMIT else self.entry_object(level)
            self.copy(self.lane_object(lane), [target])
        self.commands = (self.commands + 1) & 0xFFFFFFFF
        return "done"

    def race(self, lane, data, payloads, bin_first=False):
        """Run a command and a candidate that reach one bound lane together.

        Either the candidate's first bin is taken before the hold and the
        command follows the candidate, or the command runs first. Returns the
        candidate's result in both orders, bin first, and keeps the order that
        bin_first names.
        """
        if self.state[lane] != BOUND:
            raise ModelError("race on lane %d in state %d" % (lane, self.state[lane]))
        opcode, _, named_lane, mask = split_command(data)
        restore = opcode in (RESTORE_ENTRY, RESTORE_BEST)
        if lane not in (self.mask_lanes(mask) if restore else [named_lane]):
            raise ModelError("race command %04x does not name lane %d" % (data, lane))

        # play both orders
        winner = copy.deepcopy(self)
        bin_results = winner.stream(lane, payloads)
        bin_outcome = winner.command(data)
        command_outcome = self.command(data)
        command_results = self.stream(lane, payloads)
        if bin_outcome != "done" or command_outcome != "done":
            raise ModelError("race command %04x is dropped" % data)
        if len(bin_results) != 1 or len(command_results) != 1:
            raise ModelError("race candidate on lane %d must end with exactly one last bin" % lane)

        if bin_first:
            vars(self).update(vars(winner))
        return bin_results[0], command_results[0]

    def drop(self, error_bit):
        self.error |= error_bit
        return "bad_command" if error_bit == 1 else "idle_lane"

    def mask_lanes(self, mask):
        return [lane for lane in range(self.n_lanes) if mask >> lane & 1]

    def copy(self, source, destinations):
        moved = self.copy_words(source, destinations)
        count = bin(moved).count("1")
        self.copies["words"] += count
        self.copied = (self.copied + count) & 0xFFFFFFFF
        if not self.tags:
            moved = ALL_WORDS
        words = self.contents(source)
        for destination in destinations:
            target = self.contents(destination)
            for address in range(WORDS):
                if moved >> address & 1:
                    target[address] = words[address]

    def copy_words(self, source, destinations):
        tag = self.tag[source]
        full = tag is None or any(self.tag[destination] != tag for destination in destinations)

        # select the words
        if full:
            self.copies["full"] += 1
            moved = ALL_WORDS
        else:
            self.copies["dirty"] += 1
            moved = self.dirty[source]
            for destination in destinations:
                moved |= self.dirty[destination]

        # make the source a root
        if tag is None:
            self.copies["roots"] += 1
            inside = set(destinations) | {source}
            for obj in range(len(self.tag)):
                if obj not in inside and self.tag[obj] == source:
                    self.tag[obj] = None
            for obj in inside:
                self.tag[obj] = source
                self.dirty[obj] = 0
            return moved

        # hand on the source's tag and dirty bits
        for destination in destinations:
            self.tag[destination] = tag
            self.dirty[destination] = self.dirty[source]
        return moved

    # registers
    def axi_write(self, address, data, strobe=0xF):
        mask = strobe_mask(strobe)
        if address == ADDRESS_SCRATCH:
            self.scratch = self.scratch & ~mask | data & mask
        elif address == ADDRESS_SLICE_QP:
            self.slice_qp = (self.slice_qp & ~mask | data & mask) & 0x3F
        elif address == ADDRESS_ERROR:
            self.error &= ~(data & mask)
        elif address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BINS, ADDRESS_COMMANDS, ADDRESS_COPIED):
            pass
        elif ADDRESS_INIT <= address < ADDRESS_INIT + 4 * WORDS and address % 4 == 0:
            if strobe != 0xF:
                return SLVERR
            self.init_write((address - ADDRESS_INIT) // 4, data)
        else:
            return DECERR
        return OKAY

    def axi_read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE, OKAY
        if address == ADDRESS_SCRATCH:
            return self.scratch, OKAY
        if address == ADDRESS_SLICE_QP:
            return self.slice_qp, OKAY
        if address == ADDRESS_STATUS:
            return self.status(), OKAY
        if address == ADDRESS_ERROR:
            return self.error, OKAY
        if address == ADDRESS_BINS:
            return self.bins, OKAY
        if address == ADDRESS_COMMANDS:
            return self.commands, OKAY
        if address == ADDRESS_COPIED:
            return self.copied, OKAY
        if ADDRESS_INIT <= address < ADDRESS_INIT + 4 * WORDS and address % 4 == 0:
            return 0, SLVERR
        return 0, DECERR

    def status(self):
        value = 0
        for lane, state in enumerate(self.state):
            value |= state << (3 * lane)
        return value

    def init_write(self, word, data):
        word_value = 0
        for half in range(2):
            init_value = data >> (16 * half) & 0x3F
            shift_index = data >> (16 * half + 8) & 0xF
            state0, state1 = initial_state(init_value, self.slice_qp)
            word_value |= pack_context(state0, state1, shift_index) << (28 * half)
        self.entry(0)[word] = word_value
        self.tag[self.entry_object(0)] = None


# self-check
def random_traffic(model, generator, steps):
    outputs = []
    for _ in range(steps):
        lane = generator.randrange(model.n_lanes)
        level = generator.randrange(LEVELS)
        choice = generator.random()
        if choice < 0.5 and model.state[lane] == BOUND:
            bins = [make_bin(generator.choice(range(0, 256, generator.randint(1, 40))), generator.randrange(2),
                             model.level[lane], 0, 0) for _ in range(generator.randint(1, 30))]
            bins[-1] |= 1
            outputs.append(model.stream(lane, bins))
        elif choice < 0.75:
            opcode = generator.choice((RESTORE_ENTRY, RESTORE_BEST))
            source = model.entry(level) if opcode == RESTORE_ENTRY else model.best(level)
            if None not in source:
                outputs.append(model.command(make_command(opcode, level, mask=generator.randrange(1, 64))))
        elif choice < 0.95:
            opcode = generator.choice((COMMIT, SAVE_ENTRY))
            outputs.append(model.command(make_command(opcode, level, lane=lane)))
        else:
            word = generator.randrange(WORDS)
            outputs.append(model.axi_write(ADDRESS_INIT + 4 * word, generator.getrandbits(32)))
        outputs.append(model.lanes + model.stores)
    return outputs


def overwrite_traffic(model, generator, steps):
    # A COMMIT into best[0] followed by a dirty RESTORE_BEST only stays right through step 4.
    model.command(make_command(RESTORE_ENTRY, 0, mask=0x01))
    model.command(make_command(COMMIT, 0, lane=0))
    model.command(make_command(RESTORE_BEST, 0, mask=0x06))
    model.stream(1, [make_bin(10, 1, 0, 0, 0), make_bin(11, 0, 0, 0, 1)])
    model.command(make_command(COMMIT, 0, lane=1))
    model.command(make_command(RESTORE_BEST, 0, mask=0x04))
    return [model.lanes + model.stores]


def chain_traffic(model):
    # Only the first copy roots entry[0], so every later copy that meets equal tags is a dirty one.
    model.command(make_command(RESTORE_ENTRY, 0, mask=0x01))
    model.stream(0, [make_bin(20, 1, 0, 0, 0), make_bin(40, 0, 0, 0, 1)])
    model.command(make_command(SAVE_ENTRY, 1, lane=0))
    model.command(make_command(RESTORE_ENTRY, 1, mask=0x06))
    model.command(make_command(RESTORE_ENTRY, 0, mask=0x02))
    model.command(make_command(COMMIT, 1, lane=2))
    model.command(make_command(RESTORE_BEST, 1, mask=0x03))
    return model.axi_read(ADDRESS_COPIED)


def compare_tags(seed, traffic=random_traffic, steps=3000, model_class=None):
    import random
    plain, tagged = Porphyry(), (model_class or Porphyry)(tags=True)
    for model in (plain, tagged):
        for word in range(WORDS):
            model.axi_write(ADDRESS_INIT + 4 * word, random.Random(word).getrandbits(32))
    first = traffic(plain, random.Random(seed), steps)
    second = traffic(tagged, random.Random(seed), steps)
    return first == second, tagged.copies


def self_check():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        status = "ok" if got == expected else "FAIL"
        failures += status != "ok"
        print("%-44s %-4s got %r expected %r" % (name, status, got, expected))

    # check the ends of the cost table
    check("table[0]", COST[0], 16384)
    check("table[127]", COST[127], 12)
    check("table[64]", COST[64], 2025)

    # check init values worked by hand from clause 9.3.2.2
    check("init 35 at QP 32", initial_state(35, 32), (440, 7040))
    check("init 63 at QP 63 clips high", initial_state(63, 63), (1016, 16256))
    check("init 0 at QP 0", initial_state(0, 0), (264, 4224))
    check("init 0 at QP 63 clips low", initial_state(0, 63), (8, 128))
    check("init 9 at QP 21 shifts arithmetically", initial_state(9, 21), (88, 1408))

    # price one bin by hand, state (440, 7040), shift index 0, probability 14080, index 55
    bits = pack_context(440, 7040, 0)
    check("update of a 1 bin", unpack_context(update_context(bits, 1)), (585, 7331, 0))
    check("update of a 0 bin", unpack_context(update_context(bits, 0)), (330, 6820, 0))
    check("cost of a 1 bin", bin_cost(bits, 1), 2469)
    check("cost of a 0 bin", bin_cost(bits, 0), 1680)

    # check INIT word packing at QP 32
    model = Porphyry()
    model.axi_write(ADDRESS_INIT + 4 * 3, 0x0A230523)
    check("INIT word 3 even half", unpack_context(model.entry(0)[3] & 0xFFFFFFF), (440, 7040, 5))
    check("INIT word 3 odd half", unpack_context(model.entry(0)[3] >> 28), (440, 7040, 10))
    check("INIT write with partial strobes", model.axi_write(ADDRESS_INIT, 0, 0x7), SLVERR)

    # saturate the rate
    model.command(make_command(RESTORE_ENTRY, 0, mask=1))
    model.rate[0] = RATE_MAX - 5
    check("saturated rate", model.stream(0, [make_bin(7, 1, 0, 2, 1)]), [2 << 29 | RATE_MAX])

    # drop commands on idle and absent lanes
    check("COMMIT of an idle lane", model.command(make_command(COMMIT, 0, lane=4)), "idle_lane")
    check("restore of lane 6", model.command(make_command(RESTORE_ENTRY, 0, mask=0x40)), "bad_command")
    check("ERROR after both", model.axi_read(ADDRESS_ERROR), (3, OKAY))

    # race RESTORE_BEST 0 with a one-bin candidate, priced at (440, 7040) or at (585, 7331) after a COMMIT
    def race_model(bin_first):
        model = Porphyry()
        for word in range(WORDS):
            model.axi_write(ADDRESS_INIT + 4 * word, 0x00230023)
        model.command(make_command(RESTORE_ENTRY, 0, mask=1))
        model.stream(0, [make_bin(0, 1, 0, 0, 1)])
        model.command(make_command(COMMIT, 0, lane=0))
        model.command(make_command(RESTORE_ENTRY, 0, mask=1))
        rates = model.race(0, make_command(RESTORE_BEST, 0, mask=1), [make_bin(0, 1, 0, 1, 1)], bin_first)
        return rates, model.state[0], model.lanes[0][0] & 0x3FF

    check("race with the command first", race_model(False), ((1 << 29 | 2469, 1 << 29 | 1980), DONE, 694))
    check("race with the bin first", race_model(True), ((1 << 29 | 2469, 1 << 29 | 1980), BOUND, 585))

    # count copied words by hand: four full copies and two of the words 10 and 20
    check("COPIED after the first restore", model.axi_read(ADDRESS_COPIED), (128, OKAY))
    check("write to COPIED ignored", (model.axi_write(ADDRESS_COPIED, 5), model.copied), (OKAY, 128))
    model.reset_core()
    check("COPIED after a core reset", model.axi_read(ADDRESS_COPIED), (0, OKAY))
    for word in range(WORDS):
        model.axi_write(ADDRESS_INIT + 4 * word, word)
    check("COPIED over a chain of copies", chain_traffic(model), (4 * 128 + 2 + 2, OKAY))

    # compare tags with plain arrays, and catch a tag model without step 4
    same, copies = compare_tags(1)
    check("tags match plain arrays on random traffic", same, True)
    print("    copies: %d full, %d dirty, %d roots" % (copies["full"], copies["dirty"], copies["roots"]))
    same, copies = compare_tags(1, overwrite_traffic)
    check("tags match plain arrays after an overwrite", same, True)

    # break step 4 and the root rule, and see both caught
    class WithoutStep4(Porphyry):
        def copy_words(self, source, destinations):
            saved = [(self.tag[destination], self.dirty[destination]) for destination in destinations]
            rooted = self.tag[source] is None
            moved = Porphyry.copy_words(self, source, destinations)
            if not rooted:
                for destination, (tag, dirty) in zip(destinations, saved):
                    self.tag[destination], self.dirty[destination] = tag, dirty
            return moved

    class RootOnFullCopy(Porphyry):
        def copy_words(self, source, destinations):
            tag = self.tag[source]
            if tag is not None and any(self.tag[destination] != tag for destination in destinations):
                self.tag[source] = None
            return Porphyry.copy_words(self, source, destinations)

    same, _ = compare_tags(1, overwrite_traffic, model_class=WithoutStep4)
    check("tags without step 4 are caught", same, False)
    model = RootOnFullCopy()
    for word in range(WORDS):
        model.axi_write(ADDRESS_INIT + 4 * word, word)
    check("root on every full copy is caught", chain_traffic(model) == (4 * 128 + 2 + 2, OKAY), False)

    print("model self-check %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return failures


if __name__ == "__main__":
    raise SystemExit(1 if self_check() else 0)
