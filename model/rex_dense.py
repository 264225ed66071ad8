#!/usr/bin/env python3
# Dense rule set and texts

import random

from rex_model import (ACCEPT, CLASS_SRAMS, DRIVE, ENGINE_STATES, ENGINES, GLOBAL_SELECT, IMAGE_WORDS, LISTEN,
                       REGISTER_SHIFT, START, STATES)

# bytes of the texts
KILL = ord(".")
WALK = ord("w")
ALL = ord("x")
DRIVE1 = ord("y")
SEED = [ord("0") + e for e in range(ENGINES)]
LAUNCH = [ord("a") + n for n in range(CLASS_SRAMS)]

WORDS = ENGINE_STATES // 4
START_WORDS = 8
LAUNCHER = 3
PAIRS = ENGINES // 2
CHAIN_ENGINE = [p for p in range(ENGINE_STATES) if p % 4 != 3 or START_WORDS <= p // 4 < WORDS - 1]


def window(*taps):
    """Window mask with the predecessors at the given distances (-6 to +1)."""
    return sum(1 << (tap + 6) for tap in taps)


class DenseLayout:
    """Configuration and classes of image 0, which uses every state of a tile.

    A walker chain runs through lanes 0 to 2 of every image word and lane 3
    of words 8 to 14, and on into the next engine. Lane 3 of words 0 to 7
    holds one start for each register: the launcher (even engines), the
    drivers of both global lines and seeds. The last state of an engine is
    reached only backwards from the next one. Every state accepts, and every
    chain state listens on a global line.
    """

    def __init__(self, seed=11):
        generator = random.Random(seed)
        self.configs = [0] * STATES
        self.roles = ["chain"] * STATES
        self.drivers = [[None, None] for _ in range(ENGINES)]
        self.launchers = []
        self.seeded = [[] for _ in range(ENGINES)]
        for e in range(ENGINES):
            self._engine(e, generator)
        self.chain = [s for s in range(STATES) if self.roles[s] == "chain"]
        self.classes = self._classes()

    def _engine(self, e, generator):
        # pick the registers
        # Register 0 drives line 0 and register 1 launches, so that a byte that fires
        # only starts reports them. The lane-3 chain states carry every register that
        # the lanes lack, so that a reveal can keep each register in turn.
        lanes = list(range(8))
        generator.shuffle(lanes)
        lanes = lanes[:3]
        spare = list(range(2, 8))
        generator.shuffle(spare)
        missing = [r for r in range(8) if r not in lanes]
        lane3 = missing + [lanes[generator.randrange(3)] for _ in range(7 - len(missing))]
        generator.shuffle(lane3)
        lane_lines = [e % 2, 1 - e % 2, e % 2]
        used = set()
        driver_words = (1 + e % 3, 4 + (e + 1) % 3)
        launching = e % 2 == 0
        seed_registers = iter(spare[1:] if launching else [1] + spare[1:])
        base = e * ENGINE_STATES

        for w in range(WORDS):
            # chain lanes
            # The walker's last state in an engine reports nothing, which gives the
            # record arbiter a free cycle for the record of the backward step.
            for j in range(3):
                word = lanes[j] << REGISTER_SHIFT | LISTEN | (GLOBAL_SELECT if lane_lines[j] else 0)
                if w != WORDS - 1 or j != 2:
                    word |= ACCEPT
                if launching and w == 1 and j == 0:
                    word |= window(-2, -1)
                elif j or START_WORDS < w:
                    word |= window(-1)
                else:
                    word |= window(-2)
                self.configs[base + 4 * w + j] = word

            # lane 3
            state = base + 4 * w + 3
            if w == 0 and launching:
                word = ACCEPT | START | 1 << REGISTER_SHIFT
                role = "launcher"
                self.launchers.append(state)
            elif w in driver_words:
                line = driver_words.index(w)
                register = spare[0] if line else 0
                word = ACCEPT | START | DRIVE | register << REGISTER_SHIFT | (GLOBAL_SELECT if line else 0)
                role = f"driver{line}"
                self.drivers[e][line] = state
            elif w < START_WORDS:
                word = ACCEPT | START | next(seed_registers) << REGISTER_SHIFT
                if w in (3, 6):
                    word |= LISTEN | (GLOBAL_SELECT if w == 6 else 0)
                role = "seed"
                self.seeded[e].append(state)
            elif w < WORDS - 1:
                # listen on neither line, line 0 or line 1, never twice alike with one register
                register = lane3[w - START_WORDS]
                listening = next(v for v in ((w + n) % 3 for n in range(3)) if (register, v) not in used)
                used.add((register, listening))
                word = ACCEPT | window(-1) | register << REGISTER_SHIFT
                if listening:
                    word |= LISTEN | (GLOBAL_SELECT if listening == 2 else 0)
                role = "chain"
            elif e < ENGINES - 1:
                # A flood on line 0 keeps register 0 while the backward step hands over to
                # it, and the tie of the flood makes register 0 the one reported.
                word = ACCEPT | window(1) | LISTEN
                role = "back"
            else:
                word = ACCEPT | window(-1) | lane3[-1] << REGISTER_SHIFT
                role = "chain"
            self.configs[state] = word
            self.roles[state] = role

    def register(self, state):
        return self.configs[state] >> REGISTER_SHIFT

    def _classes(self):
        everything = (1 << STATES) - 1
        starts = sum(1 << s for s, role in enumerate(self.roles) if role not in ("chain", "back"))
        walk = everything & ~starts
        line1 = sum(1 << self.drivers[e][1] for e in range(ENGINES))
        classes = {KILL: 0, WALK: walk, ALL: everything & ~line1, DRIVE1: walk | line1}
        for n in range(PAIRS):
            mask = ((1 << (2 * ENGINE_STATES)) - 1) << (2 * ENGINE_STATES * n)
            classes[LAUNCH[n]] = (walk | 1 << self.launchers[n]) & mask
            for e in (2 * n, 2 * n + 1):
                classes[SEED[e]] = (walk | sum(1 << s for s in self.seeded[e])) & mask
        return classes

    def image_words(self):
        return {w: sum(self.configs[4 * w + j] << (16 * j) for j in range(4)) for w in range(IMAGE_WORDS)}

    def class_words(self):
        """Class SRAM words as {(sram, byte): value}, zero words left out."""
        words = {}
        for byte, bits in self.classes.items():
            for sram in range(CLASS_SRAMS):
                value = (bits >> (128 * sram)) & ((1 << 128) - 1)
                if value:
                    words[(sram, byte)] = value
        return words

    def class_table(self):
        table = [0] * 256
        for byte, bits in self.classes.items():
            table[byte] = bits
        return table


class DenseTexts:
    """Documents of one tile over the dense rule set.

    A walker steps through a pair of engines at one state a cycle, so that
    every state is reported once. A reveal on the way fires the starts of the
    walker's engine, which load every register but the walker's own, and
    reports the lowest active state of that register. Floods light every
    listener of a line in all engines at once.
    """

    EVENTS = [bytes([ALL, WALK]), bytes([DRIVE1, WALK]), bytes([ALL, ALL]), bytes([DRIVE1, ALL]),
              bytes([DRIVE1, DRIVE1])]

    def __init__(self, layout, tile):
        self.layout = layout
        self.random = random.Random(100 + tile)
        self.hidden = [set() for _ in range(ENGINES)]

    def path(self, pair, cross):
        """States that a walker launched in a pair enters, step by step."""
        chain = self.layout.chain
        launcher = self.layout.launchers[pair]
        first = chain.index(launcher + 1)
        last = chain.index(launcher - LAUNCHER + 2 * ENGINE_STATES - 2)
        tail = chain[last + 1:last + 1 + cross] if pair < PAIRS - 1 else [STATES - 1]
        return chain[first:last + 1] + tail

    def reveal_plan(self, path):
        """Steps at which a reveal keeps each register of both engines in turn.

        A reveal hides the walker's own record when a seed below it shares
        its register, so a step used before is not used again.
        """
        steps = {}
        for step, state in enumerate(path, start=1):
            engine = state // ENGINE_STATES
            if state % ENGINE_STATES < 4 * START_WORDS or step == len(path):
                continue
            if engine // 2 != path[0] // (2 * ENGINE_STATES) or step in self.hidden[engine]:
                continue
            steps.setdefault((engine, self.layout.register(state)), []).append(step)
        plan = set()
        for key in sorted(steps, key=lambda k: (len(steps[k]), k)):
            choices = [s for s in steps[key] if not {s - 1, s, s + 1} & plan]
            if choices:
                step = self.random.choice(choices)
                plan.add(step)
                self.hidden[key[0]].add(step)
        return plan

    def walk(self, pair, cross, reveals=True, crossing_reveal=False, length=None):
        """Launch a walker in a pair and step it on, with reveals on the way.

        Only the launch byte fires the launcher, so that a reveal starts no
        second walker.
        """
        path = self.path(pair, cross)
        if length is not None:
            path = path[:length]
        plan = self.reveal_plan(path) if reveals else set()
        if crossing_reveal:
            entry = next((i for i, s in enumerate(path, start=1) if s // (2 * ENGINE_STATES) != pair), None)
            if entry is not None and entry < len(path):
                plan = {s for s in plan if abs(s - entry) > 1} | {entry}
        out = bytearray([LAUNCH[pair]])
        for step, state in enumerate(path, start=1):
            out.append(SEED[state // ENGINE_STATES] if step in plan else WALK)
        return bytes(out)

    @staticmethod
    def prologue(lead=24):
        """Load every register, then let the records drain.

        The line-1 drivers hold the only start of their register, so that
        byte follows the one that fires all other starts.
        """
        return bytes([ALL, KILL, DRIVE1] + [KILL] * lead)

    def walks(self, cross=6, crossing_reveal=False, open_end=False, flood_end=False, gap=760, lead=24):
        """Walk every pair in turn.

        With flood_end, a walk stops on the last state of its pair, fires
        every start and floods line 0 while the backward step arrives.
        """
        out = bytearray(self.prologue(lead))
        for pair in range(PAIRS):
            if flood_end and pair < PAIRS - 1:
                out += self.walk(pair, 0) + bytes([ALL, WALK])
            else:
                out += self.walk(pair, cross, crossing_reveal=crossing_reveal)
            if open_end and pair == PAIRS - 1:
                break
            out += bytes([KILL] * gap)
        return bytes(out)

    def events(self, count=8, gap=140, end=b"", boundaries=False, lead=24):
        """Floods, starts and short walks, each followed by time to drain."""
        out = bytearray(self.prologue(lead))
        for pair in range(PAIRS) if boundaries else ():
            # flood at the crossing inside the pair
            out += self.walk(pair, 0, reveals=False, length=len(CHAIN_ENGINE) - 3) + bytes([ALL, WALK])
            out += bytes([KILL] * 3 * gap)
        for _ in range(count):
            choice = self.random.randrange(len(self.EVENTS) + 2)
            if choice < len(self.EVENTS):
                out += self.EVENTS[choice]
            elif choice == len(self.EVENTS):
                out.append(SEED[self.random.randrange(ENGINES)])
            else:
                out += self.walk(self.random.randrange(PAIRS), 0, reveals=False, length=self.random.randrange(3, 24))
                out.append(ALL)
            out += bytes([KILL] * gap)
        return bytes(out + end)

    def documents(self):
        """The tile's documents in order.

        The first ends with a flood of line 0 and the third with a walker,
        which the first byte of the next document must clear. The fourth
        ends with a flood of line 1, which leaves the line-0 listeners alone.
        """
        first = bytes([WALK] + [KILL] * 12)
        return [self.walks(flood_end=True),
                self.events(end=bytes([ALL, WALK]), boundaries=True),
                first + self.walks(crossing_reveal=True, open_end=True, lead=500),
                first + self.events(count=5, end=bytes([DRIVE1, WALK]), lead=400),
                first + self.prologue()]


def second_image():
    """Image 1: a short rule in engines 0 and 5 over the same classes.

    The rule in engine 0 does not report on its second state, so that both
    images give different records for the same text.
    """
    words = {}
    for engine, register in ((0, 5), (5, 6)):
        start = ACCEPT | START | register << REGISTER_SHIFT
        chain = [window(-1) | register << REGISTER_SHIFT | (ACCEPT if engine or n != 1 else 0) for n in range(3)]
        words[IMAGE_WORDS + engine * WORDS] = start << 48
        words[IMAGE_WORDS + engine * WORDS + 1] = sum(word << (16 * j) for j, word in enumerate(chain))
    return words


def short_text():
    """Prologue, a short walk in engine 0 and a seed of engine 5."""
    return DenseTexts.prologue() + bytes([LAUNCH[0]] + [WALK] * 5 + [KILL] * 12 + [SEED[5]] + [WALK] * 4
                                          + [KILL] * 24)


# bytes of the register texts
ORDER = [0x01 + r for r in range(8)]
STEP = 0x09
HEAD = 0x0A
BACK = 0x0B
QUIET = 0x0C
PLAIN = 0x0D

# local states of an engine in the register layout
HEAD_REGISTERS = [1, 2, 3, 5, 6, 7]
BACK_START = 6
LINE0_DRIVER = 7
PLAIN_STARTER = 8
HOLDER = 24
LISTENER = 40
LINE1_DRIVER = 60
TAIL_START = 62
TAIL = 63
TAIL_REGISTER = 4


class RegisterLayout:
    """One image that puts the same register tests into every engine.

    Each register has a starter, a holder and a listener. The first six
    states receive handovers from the engine before, and the tail hands
    over in both directions. Byte ORDER[r] starts register r and also
    opens head state r + 1, and byte PLAIN starts a plain starter of each
    register, which no line reaches. The engines share one layout, so a
    class word is the same in all four SRAMs and an image word in all
    eight engines, and the ring writes each value's data registers once.
    """

    def __init__(self):
        self.local = [0] * ENGINE_STATES
        self.members = {byte: set() for byte in ORDER + [STEP, HEAD, BACK, PLAIN]}
        self._place()

    def _state(self, state, word, *classes):
        self.local[state] = word
        for byte in classes:
            self.members[byte].add(state)

    def _place(self):
        # head receivers
        # Head 0 also starts on its byte, so that it hands its start back to the engine before.
        self._state(0, START | ACCEPT | window(-2) | HEAD_REGISTERS[0] << REGISTER_SHIFT, HEAD)
        for s in range(1, 5):
            self._state(s, ACCEPT | window(-2 - s) | HEAD_REGISTERS[s] << REGISTER_SHIFT, ORDER[s - 1])
        self._state(5, ACCEPT | window(-6) | HEAD_REGISTERS[5] << REGISTER_SHIFT, ORDER[4])

        # start beside the backward handover, line drivers
        self._state(BACK_START, START | ACCEPT, BACK)
        self._state(LINE0_DRIVER, START | DRIVE | 1 << REGISTER_SHIFT, HEAD)
        self._state(LINE1_DRIVER, START | DRIVE | GLOBAL_SELECT, BACK)

        # starter, holder and listener of each register
        # The starter listens on line r % 2 and the listener on the other line.
        for r in range(8):
            holder = HOLDER + 2 * r
            line = GLOBAL_SELECT if r % 2 else 0
            self._state(holder, ACCEPT | window(0, 1) | r << REGISTER_SHIFT, STEP, HEAD, *ORDER)
            self._state(holder + 1, START | LISTEN | line | r << REGISTER_SHIFT, ORDER[r])
            self._state(LISTENER + r, ACCEPT | LISTEN | (line ^ GLOBAL_SELECT) | r << REGISTER_SHIFT, ORDER[r])

        # plain starters, one for each register
        for r in range(8):
            self._state(PLAIN_STARTER + r, START | ACCEPT | r << REGISTER_SHIFT, PLAIN)

        # tail start and reporter
        self._state(TAIL_START, START | TAIL_REGISTER << REGISTER_SHIFT, STEP)
        self._state(TAIL, ACCEPT | window(-1, 1) | TAIL_REGISTER << REGISTER_SHIFT, STEP, BACK)

    def configs(self):
        return [self.local[s % ENGINE_STATES] for s in range(STATES)]

    def image_words(self, image=1):
        base = image * IMAGE_WORDS
        words = {}
        for w in range(IMAGE_WORDS):
            value = sum(self.local[(4 * w + j) % ENGINE_STATES] << (16 * j) for j in range(4))
            if value:
                words[base + w] = value
        return words

    def _pattern(self, byte):
        return sum(1 << s for s in self.members[byte])

    def class_words(self):
        words = {}
        for byte in self.members:
            local = self._pattern(byte)
            for sram in range(CLASS_SRAMS):
                words[(sram, byte)] = local | local << ENGINE_STATES
        return words

    def class_table(self):
        table = [0] * 256
        for byte in self.members:
            table[byte] = sum(self._pattern(byte) << (ENGINE_STATES * e) for e in range(ENGINES))
        return table


class RegisterTexts:
    """Documents of the register layout, one group of cases each.

    A case loads every register that it reports, so no document depends
    on the ones before. A case reports at most two records in each engine,
    and the quiet bytes after it let the arbiter and the queue drain.
    """

    def __init__(self, gap=40, lead=4):
        self.gap = gap
        self.lead = lead

    def _document(self, cases):
        out = bytearray([QUIET] * self.lead)
        for case in cases:
            out += bytes(case) + bytes([QUIET] * self.gap)
        return bytes(out)

    def order(self):
        """Every ordered pair of registers, reported as the second starts and a cycle later."""
        return self._document([ORDER[first], ORDER[second], STEP]
                              for first in range(8) for second in range(8) if first != second)

    def handovers(self):
        """Handovers back from each next engine and into each head state.

        The backward handover comes with a start of register 0 in the same
        cycle, and the handed-over value ranks first.
        """
        cases = [[HEAD, BACK]]
        cases += [[STEP, ORDER[s - 1] if s else HEAD] for s in range(5)]
        cases += [[STEP, STEP, ORDER[4]]]
        return self._document(cases)

    def reloads(self):
        """Handovers into a head register after its start, and during its attempt.

        Another register starts between the start and the handover, so the
        handover must update the order. During the attempt the register
        keeps its start.
        """
        cases = []
        for s in range(5):
            mine = HEAD_REGISTERS[s]
            other = next(r for r in ((mine + 3 + n) % 8 for n in range(8)) if r not in (mine, TAIL_REGISTER))
            receive = ORDER[s - 1] if s else HEAD
            cases.append([ORDER[mine], QUIET, ORDER[other], STEP, receive])
            cases.append([ORDER[mine], STEP, receive])
        cases.append(self.tail_case())
        return self._document(cases)

    @staticmethod
    def tail_case():
        """The tail's register kept by its holder while the next head hands back."""
        return [ORDER[TAIL_REGISTER], HEAD, STEP]

    def lines(self):
        """A global activation of each register on each line, beside a start of the same register.

        An activated starter reports through its holder a cycle later.
        """
        return self._document(self.line_case(r, line) for r in range(8) for line in (0, 1))

    @staticmethod
    def line_case(r, line):
        case = [ORDER[r], QUIET, BACK if line else HEAD, ORDER[r]]
        if line == r % 2:
            case.append(STEP)
        return case

    def plains(self):
        """Starts of every register while each line is high, which no listener of theirs hears.

        All eight load in one cycle, so register 0 is reported. A register
        kept by mistake would be the oldest. The first start reports in every
        engine, so the arbiter takes those records before the line rises.
        """
        return self._document(self.plain_case(line) for line in (0, 1))

    @staticmethod
    def plain_case(line):
        return [PLAIN] + [QUIET] * (ENGINES + 2) + [BACK if line else HEAD, PLAIN]

    def document(self, cases):
        return self._document(cases)

    def documents(self):
        return [self.order(), self.handovers(), self.reloads(), self.lines(), self.plains()]
