"""Reference model of the fiber walker: operand trees in memory and task
descriptors in, the expected tuple slots of each task out."""

from dataclasses import dataclass, field

NUM_OPERANDS = 4
NUM_LEVEL_ARRAYS = 9
MAX_DEPTH = 8
ADDRESS_MASK = (1 << 40) - 1
WORD_MASK = (1 << 32) - 1

OP_INTERSECT = 0
OP_UNION = 1

SLOT_VALID_BIT = 164
SLOT_END_BIT = 165
SLOT_TAG_LSB = 166


class ImageError(Exception):
    pass


class Memory:
    """A dense image of 64-bit entries from a byte base address."""

    def __init__(self, base, words):
        self.base = base
        self.words = list(words)

    def read(self, address):
        offset = (address - self.base) & ADDRESS_MASK
        index = offset >> 3
        if offset & 7 or index >= len(self.words):
            raise ImageError(f"read at 0x{address:010x} outside the image")
        return self.words[index]


@dataclass
class Task:
    roots: tuple
    opcode: int
    depth: int
    opmask: int
    tag: int

    def beats(self):
        beat0 = 0
        for operand, root in enumerate(self.roots):
            beat0 |= (root & WORD_MASK) << (32 * operand)
        beat1 = (self.opcode & 0xF) | (self.depth & 0xF) << 4 | (self.opmask & 0xF) << 8 | (self.tag & 0xFF) << 16
        return beat0, beat1

    @classmethod
    def from_beats(cls, beat0, beat1):
        roots = tuple((beat0 >> (32 * operand)) & WORD_MASK for operand in range(NUM_OPERANDS))
        return cls(roots, beat1 & 0xF, (beat1 >> 4) & 0xF, (beat1 >> 8) & 0xF, (beat1 >> 16) & 0xFF)


@dataclass
class Stats:
    steps: int = 0
    emits: int = 0
    descents: int = 0
    levels: int = 0
    advanced: list = field(default_factory=lambda: [0] * NUM_OPERANDS)
    reads: int = 0

    def add(self, other):
        self.steps += other.steps
        self.emits += other.emits
        self.descents += other.descents
        self.levels += other.levels
        self.reads += other.reads
        for operand in range(NUM_OPERANDS):
            self.advanced[operand] += other.advanced[operand]


def tuple_slot(tag, coordinate, positions, mask):
    slot = coordinate & WORD_MASK
    for operand in range(NUM_OPERANDS):
        slot |= (positions[operand] & WORD_MASK) << (32 + 32 * operand)
    slot |= (mask & 0xF) << 160
    slot |= 1 << SLOT_VALID_BIT
    slot |= (tag & 0xFF) << SLOT_TAG_LSB
    return slot


def end_slot(tag):
    return 1 << SLOT_VALID_BIT | 1 << SLOT_END_BIT | (tag & 0xFF) << SLOT_TAG_LSB


def decode_slot(slot):
    return {
        "coordinate": slot & WORD_MASK,
        "positions": [(slot >> (32 + 32 * operand)) & WORD_MASK for operand in range(NUM_OPERANDS)],
        "mask": (slot >> 160) & 0xF,
        "valid": (slot >> SLOT_VALID_BIT) & 1,
        "end": (slot >> SLOT_END_BIT) & 1,
        "tag": (slot >> SLOT_TAG_LSB) & 0xFF,
    }


def is_reserved(task, union_enabled=False):
    opcodes = (OP_INTERSECT, OP_UNION) if union_enabled else (OP_INTERSECT,)
    return task.opcode not in opcodes or not 1 <= task.depth <= MAX_DEPTH or task.opmask == 0


class Walker:
    """Walks one task over the operand trees held in memory."""

    def __init__(self, memory, level_base, union_enabled=False):
        self.memory = memory
        self.level_base = level_base
        self.union_enabled = union_enabled

    def entry(self, operand, level, position):
        self.stats.reads += 1
        address = (self.level_base[operand][level] + 8 * position) & ADDRESS_MASK
        word = self.memory.read(address)
        return word & WORD_MASK, word >> 32

    def coordinate(self, operand, level, position):
        return self.entry(operand, level, position)[0]

    def child(self, operand, level, position):
        begin = 0 if position == 0 else self.entry(operand, level, position - 1)[1]
        end = self.entry(operand, level, position)[1]
        if end < begin:
            raise ImageError(f"operand {operand} level {level} position {position}: end below begin")
        return begin, end

    def run(self, task):
        self.stats = Stats()
        self.slots = []
        self.task = task
        if is_reserved(task, self.union_enabled):
            self.slots.append(end_slot(task.tag))
            return self.slots, self.stats

        operands = [operand for operand in range(NUM_OPERANDS) if task.opmask >> operand & 1]
        fibers = {operand: self.child(operand, 0, task.roots[operand]) for operand in operands}
        if task.opcode == OP_UNION:
            self.union_level(1, fibers)
        else:
            self.intersect_level(1, fibers)
        self.slots.append(end_slot(task.tag))
        return self.slots, self.stats

    def emit(self, coordinate, positions, mask):
        leaf = [0] * NUM_OPERANDS
        for operand, position in positions.items():
            leaf[operand] = position
        self.slots.append(tuple_slot(self.task.tag, coordinate, leaf, mask))
        self.stats.emits += 1

    def intersect_level(self, level, fibers):
        self.stats.levels += 1
        heads = {operand: begin for operand, (begin, end) in fibers.items()}
        while all(heads[operand] < fibers[operand][1] for operand in heads):
            coords = {operand: self.coordinate(operand, level, heads[operand]) for operand in heads}
            target = max(coords.values())
            self.stats.steps += 1

            if all(coordinate == target for coordinate in coords.values()):
                if level == self.task.depth:
                    self.emit(target, heads, 0xF)
                else:
                    self.stats.descents += 1
                    children = {operand: self.child(operand, level, heads[operand]) for operand in heads}
                    self.intersect_level(level + 1, children)
                for operand in heads:
                    heads[operand] += 1
                    self.stats.advanced[operand] += 1
                continue

            # lagging operands move to the first entry at or above the largest head
            for operand in heads:
                end = fibers[operand][1]
                while heads[operand] < end and self.coordinate(operand, level, heads[operand]) < target:
                    heads[operand] += 1
                    self.stats.advanced[operand] += 1

    def union_level(self, level, fibers):
        self.stats.levels += 1
        heads = {operand: begin for operand, (begin, end) in fibers.items()}
        while True:
            live = [operand for operand in heads if heads[operand] < fibers[operand][1]]
            if not live:
                break
            coords = {operand: self.coordinate(operand, level, heads[operand]) for operand in live}
            target = min(coords.values())
            present = [operand for operand in live if coords[operand] == target]
            self.stats.steps += 1

            if level == self.task.depth:
                mask = sum(1 << operand for operand in present)
                self.emit(target, {operand: heads[operand] for operand in present}, mask)
            else:
                self.stats.descents += 1
                children = {operand: self.child(operand, level, heads[operand]) for operand in present}
                self.union_level(level + 1, children)

            # every operand at the minimum advances by one entry
            for operand in present:
                heads[operand] += 1
                self.stats.advanced[operand] += 1


def walk_tasks(memory, level_base, tasks, union_enabled=False):
    walker = Walker(memory, level_base, union_enabled)
    results = []
    for task in tasks:
        slots, stats = walker.run(task)
        results.append((task, slots, stats))
    return results


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def load_case(folder):
    meta = read_hex(f"{folder}/meta.hex")
    bases = read_hex(f"{folder}/base.hex")
    words = read_hex(f"{folder}/image.hex")
    beats = read_hex(f"{folder}/tasks.hex")
    memory = Memory(meta[0], words[: meta[1]])
    level_base = [[bases[NUM_LEVEL_ARRAYS * operand + level] for level in range(NUM_LEVEL_ARRAYS)] for operand in range(NUM_OPERANDS)]
    tasks = [Task.from_beats(beats[2 * index], beats[2 * index + 1]) for index in range(meta[2])]
    return meta, memory, level_base, tasks


def main():
    import argparse

    parser = argparse.ArgumentParser(description="Walk the tasks of a case folder and compare with its expect.hex.")
    parser.add_argument("case", help="folder with meta.hex, base.hex, image.hex, tasks.hex and expect.hex")
    parser.add_argument("--union", action="store_true", help="accept opcode 1 as union (final revision)")
    parser.add_argument("--dump", action="store_true", help="print every slot")
    arguments = parser.parse_args()

    meta, memory, level_base, tasks = load_case(arguments.case)
    expected = read_hex(f"{arguments.case}/expect.hex")
    slots = []
    total = Stats()
    for task, task_slots, stats in walk_tasks(memory, level_base, tasks, arguments.union):
        slots.extend(task_slots)
        total.add(stats)
        if arguments.dump:
            for slot in task_slots:
                print(f"{slot:048x} {decode_slot(slot)}")

    rate = total.emits / total.steps if total.steps else 0.0
    print(f"tasks {len(tasks)} slots {len(slots)} steps {total.steps} emits {total.emits} match rate {rate:.3f}")
    if slots != expected[: meta[3]] or len(expected) != meta[3] or len(slots) != meta[3]:
        print("MISMATCH against expect.hex")
        raise SystemExit(1)
    print("match")


if __name__ == "__main__":
    main()
