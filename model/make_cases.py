"""Builds the operand trees, descriptors and expected slots of every test case
and writes them to tests/cases/<case>/."""

import argparse
import os
import random

from walker_model import (
    ADDRESS_MASK,
    MAX_DEPTH,
    NUM_LEVEL_ARRAYS,
    NUM_OPERANDS,
    OP_INTERSECT,
    OP_UNION,
    WORD_MASK,
    Memory,
    Stats,
    Task,
    is_reserved,
    walk_tasks,
)

SEED = 20261220
MAX_IMAGE_WORDS = 65536
MAX_TASKS = 256
MAX_SLOTS = 16384

FLAG_RANDOM_MEMORY = 1 << 0
FLAG_RANDOM_TUPLE_READY = 1 << 1
FLAG_HOLD = 1 << 2
FLAG_RESET = 1 << 3
FLAG_CEILING = 1 << 4
FLAG_STEPS = 1 << 5
FLAG_PROBE = 1 << 6
FLAG_FLOOR = 1 << 7
FLAG_SERIAL = 1 << 8
FLAG_NO_PROBE = 1 << 9

NUM_LANES = 4

# the largest and smallest window depths that the lane accepts
WINDOW_MOST = 12
WINDOW_FEWEST = 4


class Fiber(list):
    """Entries of one fiber as (coordinate, child fiber or None)."""


def leaf_fiber(coordinates):
    return Fiber((coordinate, None) for coordinate in coordinates)


def sample(rng, universe, density, offset=0):
    return [offset + index for index in range(universe) if rng.random() < density]


class Forest:
    """The level arrays of one operand slot, built from its root trees."""

    def __init__(self, origin=None):
        self.roots = []
        self.origin = origin

    def add_root(self, fiber, coordinate=0):
        self.roots.append((coordinate, fiber))
        return len(self.roots) - 1

    def arrays(self, rng):
        levels = [self.roots]
        while len(levels) <= MAX_DEPTH:
            below = []
            for _, child in levels[-1]:
                if child:
                    below.extend(child)
            if not below and all(child is None for _, child in levels[-1]):
                break
            levels.append(below)

        origins = self.origin or [0] * len(levels)
        arrays = []
        for level, entries in enumerate(levels):
            words = []
            end = origins[level + 1] if level + 1 < len(levels) else 0
            if origins[level]:
                words.append((end << 32) | rng.getrandbits(32))
            for coordinate, child in entries:
                if level + 1 < len(levels):
                    end += len(child or [])
                    words.append((end << 32) | coordinate)
                else:
                    words.append((rng.getrandbits(32) << 32) | coordinate)
            arrays.append((origins[level], words))
        return arrays


class Case:
    def __init__(self, name, image_base, flags=0):
        self.name = name
        self.image_base = image_base
        self.flags = flags
        self.forests = [Forest() for _ in range(NUM_OPERANDS)]
        self.tasks = []
        self.reset_after_tasks = 0
        self.parameter = 0
        self.next_tag = 0
        self.root_fibers = []
        self.probing = set()
        self.lane = not name.startswith("top_")

    def task(self, roots, depth, opmask, opcode=OP_INTERSECT, rng=None):
        used = [operand for operand in range(NUM_OPERANDS) if opmask >> operand & 1 and operand < len(roots) and roots[operand] is not None]
        full = []
        for operand in range(NUM_OPERANDS):
            if operand in used:
                origin = self.forests[operand].origin
                full.append(roots[operand] + (origin[0] if origin else 0))
            else:
                full.append(rng.getrandbits(32) | 0x8000_0000 if rng else WORD_MASK)
        self.root_fibers.append({operand: self.forests[operand].roots[roots[operand]][1] for operand in used})
        task = Task(tuple(full), opcode, depth, opmask, self.next_tag)
        self.next_tag += 1
        self.tasks.append(task)
        return task

    def build(self, rng, union_enabled=False):
        words = []
        bases = [[None] * NUM_LEVEL_ARRAYS for _ in range(NUM_OPERANDS)]
        for operand, forest in enumerate(self.forests):
            if not forest.roots:
                continue
            for level, (origin, array) in enumerate(forest.arrays(rng)):
                first = len(words) - (origin - 1 if origin else 0)
                bases[operand][level] = (self.image_base + 8 * first) & ADDRESS_MASK
                words.extend(array)
            words.append(rng.getrandbits(64))

        if not words:
            words.append(0)
        # unused arrays point far outside the image, so that any read of them is caught
        outside = (self.image_base + 8 * len(words) + 0x40_0000) & ADDRESS_MASK
        for operand in range(NUM_OPERANDS):
            for level in range(NUM_LEVEL_ARRAYS):
                if bases[operand][level] is None:
                    bases[operand][level] = (outside + 0x1_0000 * (NUM_LEVEL_ARRAYS * operand + level)) & ADDRESS_MASK

        memory = Memory(self.image_base, words)
        results = walk_tasks(memory, bases, self.tasks, union_enabled)
        self.words = words
        self.bases = bases
        self.results = results
        self.read_mask = 0
        for task in self.tasks:
            if not is_reserved(task, union_enabled):
                self.read_mask |= task.opmask

        for fibers, (task, task_slots, _) in zip(self.root_fibers, results):
            if is_reserved(task, union_enabled):
                continue
            leaves = [(slot & WORD_MASK, (slot >> 160) & 0xF) for slot in task_slots[:-1]]
            assert leaves == direct_leaves(fibers, task.depth, task.opcode == OP_UNION), (self.name, task.tag)

        self.walks = []
        for fibers, (task, _, stats) in zip(self.root_fibers, results):
            walk = WalkCount()
            if not is_reserved(task, union_enabled) and task.opcode != OP_UNION:
                walk.intersect(fibers, task.depth)
                assert walk.steps == stats.steps, (self.name, task.tag)
            elif task.opcode == OP_UNION and not is_reserved(task, union_enabled):
                # a union head moves on by one entry at most, so no search starts and every level ends on a step
                walk.steps = stats.steps
                walk.levels = stats.levels
                walk.longest = 1
            else:
                walk.steps = stats.steps
                walk.levels = stats.levels
                walk.longest = WINDOW_FEWEST
            self.walks.append(walk)

        slots = sum(len(task_slots) for _, task_slots, _ in results)
        assert len(words) <= MAX_IMAGE_WORDS, self.name
        assert len(self.tasks) <= MAX_TASKS, self.name
        assert slots <= MAX_SLOTS, self.name
        assert len({task.tag for task in self.tasks}) == len(self.tasks), self.name
        self.slot_count = slots

        # an advance that runs a head off the end of its fiber may end the level without a step
        total = Stats()
        for _, _, stats in results:
            total.add(stats)
        self.steps_most = total.steps
        if self.lane:
            self.steps_fewest = sum(walk.fewest() for walk in self.walks)
        else:
            self.steps_fewest = max(0, total.steps - total.levels)
        if not self.flags & FLAG_RESET:
            self.flags |= FLAG_STEPS

        # a target inside the smallest window never starts a galloping search
        if self.lane and max(walk.longest for walk in self.walks) < WINDOW_FEWEST and total.steps:
            self.flags |= FLAG_NO_PROBE

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        meta = [
            self.image_base,
            len(self.words),
            len(self.tasks),
            self.slot_count,
            self.flags,
            self.steps_fewest << 32 | self.steps_most,
            self.read_mask,
            self.reset_after_tasks << 32 | self.parameter,
        ]
        write_hex(f"{folder}/meta.hex", meta, 16)
        write_hex(f"{folder}/base.hex", [self.bases[o][l] for o in range(NUM_OPERANDS) for l in range(NUM_LEVEL_ARRAYS)], 10)
        write_hex(f"{folder}/image.hex", self.words, 16)
        beats = []
        for task in self.tasks:
            beats.extend(task.beats())
        write_hex(f"{folder}/tasks.hex", beats, 32)
        write_hex(f"{folder}/expect.hex", [slot for _, task_slots, _ in self.results for slot in task_slots], 48)
        if self.flags & FLAG_SERIAL:
            lines = []
            for index, walk in enumerate(self.walks):
                probe = 1 if index in self.probing else 0
                # no head moves on by the smallest window in one advance, so the walk starts no search
                calm = 1 if walk.longest < WINDOW_FEWEST else 0
                # a galloping search replaces the entries that it skips, so the window loses at most its refill per far advance
                window = WINDOW_MOST * (walk.far + walk.levels)
                lines.append(window << 48 | calm << 33 | probe << 32 | walk.fewest() << 16 | walk.steps)
            write_hex(f"{folder}/walks.hex", lines, 16)

    def summary(self):
        total = Stats()
        for _, _, stats in self.results:
            total.add(stats)
        rate = total.emits / total.steps if total.steps else 0.0
        per_step = [total.advanced[operand] / total.steps if total.steps else 0.0 for operand in range(NUM_OPERANDS)]
        advance = " ".join(f"{value:.2f}" for value in per_step)
        return (
            f"{self.name:16s} words {len(self.words):6d} tasks {len(self.tasks):3d} slots {self.slot_count:5d} "
            f"steps {total.steps:6d} emits {total.emits:5d} match rate {rate:.3f} entries per step {advance}"
        )


class WalkCount:
    """Steps of an intersect walk taken straight from the trees, with the levels walked, the
    levels that end on an advance, the advances that move a head past the smallest window
    and the most entries that one head moves in one advance."""

    def __init__(self):
        self.steps = 0
        self.levels = 0
        self.off_end = 0
        self.far = 0
        self.longest = 0

    def fewest(self):
        # an advance that runs a head off the end of its fiber may end the level without a step
        if self.longest < WINDOW_FEWEST:
            return self.steps - self.off_end
        return self.steps - self.levels

    def intersect(self, fibers, depth):
        self.levels += 1
        heads = {operand: 0 for operand in fibers}
        last_advance = False
        while fibers and all(heads[operand] < len(fibers[operand]) for operand in fibers):
            coordinates = {operand: fibers[operand][heads[operand]][0] for operand in fibers}
            target = max(coordinates.values())
            self.steps += 1
            if all(coordinate == target for coordinate in coordinates.values()):
                if depth > 1:
                    self.intersect({operand: fibers[operand][heads[operand]][1] or [] for operand in fibers}, depth - 1)
                for operand in heads:
                    heads[operand] += 1
                last_advance = False
                continue
            longest = 0
            for operand, fiber in fibers.items():
                moved = 0
                while heads[operand] < len(fiber) and fiber[heads[operand]][0] < target:
                    heads[operand] += 1
                    moved += 1
                longest = max(longest, moved)
            self.longest = max(self.longest, longest)
            self.far += longest >= WINDOW_FEWEST
            last_advance = True
        if last_advance:
            self.off_end += 1


def direct_leaves(fibers, depth, union):
    """Leaf coordinates and masks straight from the trees, as a cross-check of the walk over memory."""
    maps = {operand: dict(fiber) for operand, fiber in fibers.items()}
    if union:
        coordinates = sorted(set().union(*maps.values()))
    else:
        coordinates = sorted(set.intersection(*(set(entries) for entries in maps.values())))
    leaves = []
    for coordinate in coordinates:
        present = {operand: entries[coordinate] for operand, entries in maps.items() if coordinate in entries}
        if depth == 1:
            leaves.append((coordinate, sum(1 << operand for operand in present) if union else 0xF))
        else:
            leaves.extend(direct_leaves({operand: child or [] for operand, child in present.items()}, depth - 1, union))
    return leaves


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def random_tree(rng, levels, universe, density, offsets, empty=0.0):
    """One fiber with its subtrees; levels counts the levels from this fiber down."""
    coordinates = sample(rng, universe[0], density[0], offsets[0])
    if rng.random() < empty:
        coordinates = []
    fiber = Fiber()
    for coordinate in coordinates:
        child = None
        if levels > 1:
            child = random_tree(rng, levels - 1, universe[1:], density[1:], offsets[1:], empty)
        fiber.append((coordinate, child))
    return fiber


def padding_root(rng, forest, levels, length=3):
    """A root before the ones under test, so that their fibers begin above position 0."""
    forest.add_root(random_tree(rng, levels, [8] * levels, [length / 8] * levels, [0] * levels), rng.getrandbits(32))


# cases

def interleaved_pair(rng, labels, match_rate):
    """Two fibers in which a shared coordinate comes with probability match_rate and
    neither operand holds two unshared coordinates in a row, so no step moves a
    head by more than one entry."""
    first, second = [], []
    coordinate = rng.randrange(4)
    previous = None
    for _ in range(labels):
        if rng.random() < match_rate:
            kind = "both"
        else:
            kind = rng.choice([single for single in ("first", "second") if single != previous])
        if kind in ("both", "first"):
            first.append(coordinate)
        if kind in ("both", "second"):
            second.append(coordinate)
        previous = kind
        coordinate += rng.randint(1, 3)
    return first, second


def case_workload(rng):
    case = Case("workload", 0x12_3456_0000, FLAG_FLOOR)

    # the target of 1.0 step per counted cycle, for every pair of operand slots
    case.parameter = 1000
    for mask in (0b0011, 0b1100, 0b0101, 0b1010, 0b1001, 0b0110, 0b0011, 0b1100):
        pair = [operand for operand in range(NUM_OPERANDS) if mask >> operand & 1]
        outer = interleaved_pair(rng, 24, 1 / 3)
        fibers = (Fiber(), Fiber())
        for side in range(2):
            for coordinate in outer[side]:
                fibers[side].append([coordinate, leaf_fiber([])])
        shared = set(outer[0]) & set(outer[1])
        for coordinate in sorted(shared):
            inner = interleaved_pair(rng, 180, 1 / 3)
            for side in range(2):
                for entry in fibers[side]:
                    if entry[0] == coordinate:
                        entry[1] = leaf_fiber(inner[side])
        roots = [None] * NUM_OPERANDS
        for side, operand in enumerate(pair):
            roots[operand] = case.forests[operand].add_root(Fiber(tuple(entry) for entry in fibers[side]))
        case.task(roots, 2, mask, rng=rng)
    return case


def case_starve_r1(rng):
    case = Case("starve_r1", 0x00_0010_0000, FLAG_CEILING)

    # the 1/k bound of 0.5, plus the eight entries that a full window holds when counting starts
    case.parameter = 600
    padding_root(rng, case.forests[0], 1)
    padding_root(rng, case.forests[1], 1)
    first = case.forests[0].add_root(leaf_fiber(range(127)))
    second = case.forests[1].add_root(leaf_fiber(range(0, 128, 4)))
    for _ in range(4):
        case.task([first, second], 1, 0b0011, rng=rng)
    return case


def case_equal_1024(rng):
    case = Case("equal_1024", 0x7F_0000_0000)
    coordinates = sorted(rng.sample(range(1 << 20), 1024))
    padding_root(rng, case.forests[0], 1)
    first = case.forests[0].add_root(leaf_fiber(coordinates))
    second = case.forests[1].add_root(leaf_fiber(coordinates))
    case.task([first, second], 1, 0b0011, rng=rng)
    return case


def case_run_boundary(rng):
    case = Case("run_boundary", 0x01_0000_0200, FLAG_RANDOM_MEMORY | FLAG_RANDOM_TUPLE_READY | FLAG_PROBE | FLAG_SERIAL)
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], 2, length=5)

    # matches fall on the first entry of each run of 127 and on its neighbours
    matching = {0, 1, 126, 127, 128, 253, 254, 255}
    for length in (127, 128, 129, 255):
        roots = []
        for operand in range(2):
            fiber = Fiber()
            for index in range(length):
                coordinate = 2 * index if index in matching or operand == 1 else 2 * index + 1
                child = leaf_fiber(sample(rng, 8, 0.5))
                if index in matching:
                    child = leaf_fiber(sorted(set(sample(rng, 8, 0.5)) | {3}))
                fiber.append((coordinate, child))
            roots.append(case.forests[operand].add_root(fiber))
        case.task(roots, 2, 0b0011, rng=rng)

    # a sparse operand against dense ones, so that every operand in turn skips far past its window and across runs
    for dense_operand in range(NUM_OPERANDS):
        coordinates = [0, 9, 70, 126, 127, 200, 254, 299] if dense_operand == 0 else [5, 140, 141, 290]
        if dense_operand > 1:
            coordinates = [0]
            while coordinates[-1] < 280:
                coordinates.append(coordinates[-1] + rng.choice((9, 12, 17, 33, 47, 65, 100)))
        sparse_operand = (dense_operand + 1) % NUM_OPERANDS
        others = [dense_operand, sparse_operand] + ([(dense_operand + 2) % NUM_OPERANDS] if dense_operand % 2 else [])
        roots = [None] * NUM_OPERANDS
        for operand in others:
            held = coordinates if operand == sparse_operand else range(300)
            fiber = Fiber((coordinate, leaf_fiber(sorted(set(sample(rng, 8, 0.5)) | {2}))) for coordinate in held)
            roots[operand] = case.forests[operand].add_root(fiber)
        case.probing.add(len(case.tasks))
        case.task(roots, 2, sum(1 << operand for operand in others), rng=rng)

    # a sparse operand whose next coordinate lies past the end of the dense operand's run of 128 entries
    for dense_operand in range(NUM_OPERANDS):
        sparse_operand = (dense_operand + 1) % NUM_OPERANDS
        others = [dense_operand, sparse_operand] + ([(dense_operand + 2) % NUM_OPERANDS] if dense_operand == 3 else [])
        roots = [None] * NUM_OPERANDS
        for operand in others:
            held = [3, 200] if operand == sparse_operand else range(300)
            roots[operand] = case.forests[operand].add_root(leaf_fiber(held))
        case.probing.add(len(case.tasks))
        case.task(roots, 1, sum(1 << operand for operand in others), rng=rng)

    # every operand lags every other by one to nine entries in turn, with a one-entry leaf below each match
    gaps = list(range(2, 11)) * 2
    sparse = [0]
    for gap in gaps:
        sparse.append(sparse[-1] + gap)
    for lagging in range(NUM_OPERANDS):
        for leading in range(NUM_OPERANDS):
            if leading == lagging:
                continue
            roots = [None] * NUM_OPERANDS
            for operand, held in ((lagging, range(sparse[-1] + 1)), (leading, sparse)):
                fiber = Fiber((coordinate, leaf_fiber([coordinate % 5])) for coordinate in held)
                roots[operand] = case.forests[operand].add_root(fiber)
            case.task(roots, 2, 1 << lagging | 1 << leading, rng=rng)

    # every operand skips 15 and 19 entries behind every other in a resident run
    for lagging in range(NUM_OPERANDS):
        for leading in range(NUM_OPERANDS):
            if leading != lagging:
                case.probing.add(len(case.tasks))
                case.task(far_behind(case, lagging, leading), 1, 1 << lagging | 1 << leading, rng=rng)
    return case


def far_behind(case, lagging, leading):
    """Roots of a depth-1 walk in which the lagging operand has to search twice. The leading fiber
    takes two runs, and the crossbar serves its second run after the lagging operand's only run, so
    that run is resident whatever the order of the operands."""
    roots = [None] * NUM_OPERANDS
    roots[lagging] = case.forests[lagging].add_root(leaf_fiber(range(0, 254, 2)))
    roots[leading] = case.forests[leading].add_root(leaf_fiber(list(range(127)) + [128, 160, 200]))
    return roots


def just_past_window(case, lagging, leading):
    """Roots of a depth-1 walk in which every far advance moves the lagging operand on by exactly ten entries,
    so that the entry after its full window is the target. The lagging fiber is one run of 128 entries,
    0, 2, ..., 254. The leading fiber's first run matches the lagging one's first 65 entries, and the crossbar
    serves its second run after the lagging operand's only run, so that run is resident when the far advances
    come. They end on the lagging operand's entries 75, 86, 97, 108 and 119, each ten entries past the head."""
    roots = [None] * NUM_OPERANDS
    roots[lagging] = case.forests[lagging].add_root(leaf_fiber(range(0, 256, 2)))
    targets = [2 * index for index in range(75, 128, 11)]
    roots[leading] = case.forests[leading].add_root(leaf_fiber(list(range(127)) + [128] + targets))
    return roots


def case_first_probe(rng):
    case = Case("first_probe", 0x01_0800_0200, FLAG_RANDOM_MEMORY | FLAG_RANDOM_TUPLE_READY | FLAG_PROBE | FLAG_SERIAL)
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], 1, length=5)

    # every operand in turn lags behind the next, which moves it on by ten entries, the full-size window, in each
    # advance across its resident run of 128 entries, so that each search finds its target at its first probe
    for lagging in range(NUM_OPERANDS):
        leading = (lagging + 1) % NUM_OPERANDS
        case.probing.add(len(case.tasks))
        case.task(just_past_window(case, lagging, leading), 1, 1 << lagging | 1 << leading, rng=rng)
    return case


def case_reserved(rng):
    case = Case("reserved", 0x00_0000_1000)
    for opcode, depth, opmask in (
        (4 if rng.union_enabled else OP_UNION, 2, 0b0011),
        (2, 1, 0b0001),
        (15, 3, 0b1111),
        (OP_INTERSECT, 0, 0b0011),
        (OP_INTERSECT, 9, 0b0011),
        (OP_INTERSECT, 15, 0b0001),
        (OP_INTERSECT, 2, 0b0000),
        (7, 0, 0b0000),
    ):
        case.task([], depth, opmask, opcode, rng)
    return case


def case_operands(rng):
    case = Case("operands", 0x3C_0000_0000, FLAG_RANDOM_MEMORY | FLAG_RANDOM_TUPLE_READY)
    levels = 3
    masks = [0b0001, 0b0010, 0b0100, 0b1000, 0b0011, 0b0101, 0b1010, 0b1001, 0b0110, 0b1100, 0b0111, 0b1011, 0b1101, 0b1110, 0b1111]
    for mask in masks:
        roots = [None] * NUM_OPERANDS
        for operand in range(NUM_OPERANDS):
            if mask >> operand & 1:
                fiber = random_tree(rng, levels, [12, 10, 16], [0.7, 0.7, 0.6], [100, 0, 5000])
                roots[operand] = case.forests[operand].add_root(fiber, rng.getrandbits(32))
        case.task(roots, rng.choice((2, 3)) if bin(mask).count("1") > 1 else 3, mask, rng=rng)
    return case


def case_empty(rng):
    case = Case("empty", 0x05_0000_0000, FLAG_RANDOM_MEMORY)
    forests = case.forests

    # root 0 of every slot has an empty fiber, so its child range is [0, 0)
    empty = [forest.add_root(Fiber()) for forest in forests]
    case.task(empty[:2], 1, 0b0011, rng=rng)
    case.task(empty, 3, 0b1111, rng=rng)
    case.task(empty[:1], 2, 0b0001, rng=rng)

    # one operand empty, the other full
    full = forests[1].add_root(random_tree(rng, 2, [20, 6], [0.6, 0.6], [0, 0]))
    case.task([empty[0], full], 2, 0b0011, rng=rng)
    case.task([None, full], 2, 0b0010, rng=rng)

    # matching coordinates whose children are empty on one side
    left = Fiber((coordinate, leaf_fiber([] if coordinate % 3 else [1, 4, 9])) for coordinate in range(0, 30, 2))
    right = Fiber((coordinate, leaf_fiber([4, 9, 12] if coordinate % 4 else [])) for coordinate in range(0, 30, 2))
    case.task([forests[0].add_root(left), forests[1].add_root(right)], 2, 0b0011, rng=rng)

    # leaf fibers all empty below a full inner level
    hollow = Fiber((coordinate, leaf_fiber([])) for coordinate in range(40))
    case.task([None, None, forests[2].add_root(hollow), forests[3].add_root(hollow)], 2, 0b1100, rng=rng)

    # a trailing empty root after non-empty ones
    last = forests[0].add_root(Fiber())
    case.task([last, full, None, empty[3]], 1, 0b1011, rng=rng)
    return case


def case_contexts(rng):
    case = Case("contexts", 0x00_8000_0000, FLAG_HOLD)
    case.parameter = 300
    for _ in range(10):
        roots = []
        for operand in range(2):
            fiber = random_tree(rng, 2, [16, 16], [0.6, 0.6], [0, 0])
            roots.append(case.forests[operand].add_root(fiber))
        case.task(roots, 2, 0b0011, rng=rng)
    return case


def reset_traffic(case, rng, lengths, opcodes):
    """Six depth-2 tasks on three operands, with the reset after 24 slots and three tasks."""
    case.parameter = 24
    for opcode in opcodes:
        roots = []
        for operand in range(3):
            fiber = random_tree(rng, 2, lengths, [0.6, 0.6], [0, 0])
            roots.append(case.forests[operand].add_root(fiber))
        case.task(roots, 2, 0b0111, opcode, rng)
    case.reset_after_tasks = 3
    return case


def case_reset(rng):
    case = Case("reset", 0x2A_0000_0000, FLAG_RESET | FLAG_RANDOM_TUPLE_READY)
    return reset_traffic(case, rng, [24, 40], [OP_INTERSECT] * 6)


def derived_tree(rng, base, keep, universe, density, offsets):
    """A copy of base that keeps each entry with probability keep and adds a few of its own."""
    held = {coordinate: child for coordinate, child in base if rng.random() < keep}
    for coordinate in sample(rng, universe[0], density[0] * (1 - keep), offsets[0]):
        if coordinate not in held:
            held[coordinate] = None if len(universe) == 1 else random_tree(rng, len(universe) - 1, universe[1:], density[1:], offsets[1:])
    fiber = Fiber()
    for coordinate in sorted(held):
        child = held[coordinate]
        if child is not None and len(universe) > 1:
            child = derived_tree(rng, child, keep, universe[1:], density[1:], offsets[1:])
        fiber.append((coordinate, child))
    return fiber


def case_random(rng, name, image_base, tasks, depth_range, universe, density, empty, origin, least_operands=1, keeps=None):
    case = Case(name, image_base, FLAG_RANDOM_MEMORY | FLAG_RANDOM_TUPLE_READY)
    levels = max(depth_range)
    if origin:
        for forest in case.forests:
            forest.origin = [rng.randrange(1, 1 << 31) for _ in range(levels + 1)]
    offsets = [rng.choice((0, rng.randrange(1 << 31), (1 << 32) - universe[level])) for level in range(levels)]
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], levels, length=2)
    for index in range(tasks):
        mask = rng.choice([mask for mask in range(1, 16) if bin(mask).count("1") >= least_operands])
        depth = rng.randint(*depth_range)
        base = random_tree(rng, levels, universe, density, offsets, empty)
        keep = rng.uniform(0.6, 0.95)
        roots = [None] * NUM_OPERANDS
        for operand in range(NUM_OPERANDS):
            if mask >> operand & 1:
                # a sparse operand against a dense one makes the dense one skip past its window
                if keeps:
                    keep = rng.choice(keeps)
                fiber = derived_tree(rng, base, keep, universe, density, offsets)
                if rng.random() < empty:
                    fiber = Fiber()
                roots[operand] = case.forests[operand].add_root(fiber, rng.getrandbits(32))
        opcode = OP_INTERSECT
        if index % 7 == 3:
            opcode = OP_UNION
        elif rng.random() < 0.1:
            opcode = rng.randrange(2, 16)
        case.task(roots, depth, mask, opcode, rng)
    return case


# cases for the top testbench

def case_top_r2(rng):
    case = Case("top_r2", 0x22_0000_0000)
    for _ in range(8):
        coordinates = sorted(rng.sample(range(1 << 16), 200))
        roots = [case.forests[operand].add_root(leaf_fiber(coordinates)) for operand in range(2)]
        case.task(roots, 1, 0b0011, rng=rng)
    return case


def case_top_r3(rng):
    case = Case("top_r3", 0x33_0000_0200, FLAG_RANDOM_MEMORY)

    # the shared tree holds even coordinates at level 1, and the task without a match odd ones
    shared = mapped(random_tree(rng, 2, [24, 32], [0.6, 0.6], [0, 0]), lambda coordinate: 2 * coordinate)
    first = case.forests[0].add_root(shared)
    for index in range(4):
        operand = 1 + index % 3
        if index == 2:
            other = Fiber((2 * position + 1, leaf_fiber([1, 2, 3])) for position in range(20))
        else:
            other = derived_tree(rng, shared, 0.7, [48, 32], [0.6, 0.6], [0, 0])
        roots = [None] * NUM_OPERANDS
        roots[0] = first
        roots[operand] = case.forests[operand].add_root(other)
        case.task(roots, 2, 0b0001 | 1 << operand, rng=rng)
    return case


def case_top_r6(rng):
    case = Case("top_r6", 0x00_4000_0000)
    for _ in range(16):
        roots = [case.forests[operand].add_root(leaf_fiber(sample(rng, 6, 0.5))) for operand in range(2)]
        case.task(roots, 1, 0b0011, rng=rng)
    return case


def case_top_lanes(rng):
    case = Case("top_lanes", 0x6C_0000_0000, FLAG_SERIAL)
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], 1)

    # operand 0 searches behind operand 3, once on each lane
    for _ in range(NUM_LANES):
        case.probing.add(len(case.tasks))
        case.task(far_behind(case, 0, 3), 1, 0b1001, rng=rng)

    # operand 0 searches while operand 1 moves within its window, once on each lane
    dense = case.forests[0].add_root(leaf_fiber(range(120)))
    even = case.forests[1].add_root(leaf_fiber(range(0, 120, 2)))
    sparse = case.forests[2].add_root(leaf_fiber(range(0, 120, 14)))
    for _ in range(NUM_LANES):
        case.probing.add(len(case.tasks))
        case.task([dense, even, sparse], 1, 0b0111, rng=rng)

    # operands 1 and 2 without operand 0, whose window still holds the end of the walk before, above every
    # entry of it; no head moves on by four entries, so no search starts, once on each lane
    low = case.forests[1].add_root(leaf_fiber(range(100)))
    third = case.forests[2].add_root(leaf_fiber(range(0, 100, 3)))
    for _ in range(NUM_LANES):
        case.task([None, low, third], 1, 0b0110, rng=rng)

    # a dense operand against one whose next entry lies 0 to 9 entries on, so that the dense operand's first
    # candidate takes every place of its window once, with operand 0 left out while its window still holds the
    # end of the second walk, above every entry; once for each other operand as the dense one, on each lane
    skips = [6, 0, 1, 2, 3, 4, 5, 7, 8, 9]
    coordinates = [sum(skips[:index + 1]) + index for index in range(len(skips))]
    for dense_operand, gapped_operand in ((3, 1), (1, 2), (2, 3)):
        # an unused fiber of 300 entries first, so that no line of these fibers was read by an earlier walk and
        # the walks wait on memory while dispatch is judged
        for operand in (dense_operand, gapped_operand):
            case.forests[operand].add_root(leaf_fiber(range(300)))
        roots = [None] * NUM_OPERANDS
        roots[dense_operand] = case.forests[dense_operand].add_root(leaf_fiber(range(coordinates[-1] + 6)))
        roots[gapped_operand] = case.forests[gapped_operand].add_root(leaf_fiber(coordinates))
        for _ in range(NUM_LANES):
            case.task(roots, 1, 1 << dense_operand | 1 << gapped_operand, rng=rng)
    return case


def mapped(fiber, function):
    if fiber is None:
        return None
    return Fiber((function(coordinate), mapped(child, function)) for coordinate, child in fiber)


def case_top_inval(rng, second):
    """Two cases with the same arrays at the same addresses and different coordinates."""
    case = Case("top_inval_b" if second else "top_inval_a", 0x5A_0000_0000)
    shapes = random.Random(f"{SEED}:top_inval")
    trees = [[random_tree(shapes, 2, [32, 40], [0.6, 0.6], [0, 0]) for _ in range(4)] for _ in range(2)]
    if second:
        case.next_tag = 0x40
        trees[0] = [mapped(tree, lambda coordinate: 2 * coordinate) for tree in trees[0]]
        trees[1] = [mapped(tree, lambda coordinate: 2 * coordinate + coordinate % 2) for tree in trees[1]]
    for index in range(4):
        roots = [case.forests[operand].add_root(trees[operand][index]) for operand in range(2)]
        case.task(roots, 2, 0b0011, rng=rng)
    return case


# cases of the final revision, written with union mode

def nested(spec):
    """A fiber from a dictionary of coordinates and children, or a leaf fiber from a list."""
    if isinstance(spec, dict):
        return Fiber((coordinate, nested(child)) for coordinate, child in sorted(spec.items()))
    return leaf_fiber(spec)


def directed_task(case, trees, depth, opcode=OP_UNION, rng=None):
    roots = [None] * NUM_OPERANDS
    for operand, tree in trees.items():
        roots[operand] = case.forests[operand].add_root(nested(tree))
    return case.task(roots, depth, sum(1 << operand for operand in trees), opcode, rng)


def case_union_operands(rng):
    case = Case("union_operands", 0x0C_0000_0800, FLAG_RANDOM_MEMORY | FLAG_RANDOM_TUPLE_READY)
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], 3)

    # tuples (1, 10) 0001, (5, 20) 0011 and (5, 30) 0010
    directed_task(case, {0: {1: [10], 5: [20]}, 1: {5: [20, 30]}}, 2, rng=rng)

    # three operands whose present sets differ at every level
    directed_task(case, {
        1: {2: {3: [4]}, 4: {1: [8], 3: [2]}, 7: {0: [5]}},
        2: {4: {3: [1, 2], 5: [7]}, 7: {0: [5, 6], 2: [1]}, 9: {1: [2]}},
        3: {4: {1: [8, 9], 5: [6], 6: [0]}, 9: {1: [3]}},
    }, 3, rng=rng)

    # an empty operand, a sparse operand against 200 entries in two runs, and the specification's example
    directed_task(case, {0: [], 1: [3, 4]}, 1, rng=rng)
    directed_task(case, {0: [0], 1: list(range(200))}, 1, rng=rng)
    directed_task(case, {0: [1, 2, 3], 1: [2]}, 1, rng=rng)
    directed_task(case, {2: [2, 5, 9], 3: [5, 7, 9]}, 1, rng=rng)

    # empty children below present entries, and a single operand
    directed_task(case, {0: {3: [], 6: [2]}, 3: {3: [1], 8: []}}, 2, rng=rng)
    directed_task(case, {2: {4: [1, 7], 9: [0]}}, 2, rng=rng)

    # every mask of two to four operands at depth 2 and 3
    for depth in (2, 3):
        for mask in range(1, 16):
            if bin(mask).count("1") < 2:
                continue
            roots = [None] * NUM_OPERANDS
            for operand in range(NUM_OPERANDS):
                if mask >> operand & 1:
                    fiber = random_tree(rng, 3, [8, 6, 6], [0.5, 0.5, 0.6], [100, 0, 5000])
                    roots[operand] = case.forests[operand].add_root(fiber, rng.getrandbits(32))
            case.task(roots, depth, mask, OP_UNION, rng)
    return case


def case_union_random(rng):
    case = Case("union_random", 0x61_0000_0000, FLAG_RANDOM_MEMORY | FLAG_RANDOM_TUPLE_READY)
    for forest in case.forests:
        forest.origin = [rng.randrange(1, 1 << 31) for _ in range(4)]
    shapes = {1: ([250], [0.6]), 2: ([40, 12], [0.6, 0.6]), 3: ([10, 6, 6], [0.7, 0.6, 0.6])}
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], 3, length=2)
    for index in range(15):
        mask = rng.choice([mask for mask in range(1, 16) if bin(mask).count("1") >= 2 or index % 5 == 0])
        depth = rng.randint(1, 3)
        universe, density = shapes[depth]
        offsets = [rng.choice((0, rng.randrange(1 << 31), (1 << 32) - universe[level])) for level in range(depth)]
        base = random_tree(rng, depth, universe, density, offsets)
        roots = [None] * NUM_OPERANDS
        for operand in range(NUM_OPERANDS):
            if mask >> operand & 1:
                fiber = derived_tree(rng, base, rng.choice((0.95, 0.5, 0.1)), universe, density, offsets)
                if rng.random() < 0.1:
                    fiber = Fiber()
                roots[operand] = case.forests[operand].add_root(fiber, rng.getrandbits(32))
        case.task(roots, depth, mask, OP_INTERSECT if index % 3 == 2 else OP_UNION, rng)

    # union descriptors that stay reserved
    for depth, mask in ((0, 0b0011), (9, 0b0011), (15, 0b1111), (2, 0b0000)):
        case.task([], depth, mask, OP_UNION, rng)
    return case


def case_union_reset(rng):
    case = Case("union_reset", 0x2B_0000_0000, FLAG_RESET | FLAG_RANDOM_TUPLE_READY)
    opcodes = [OP_INTERSECT if index in (1, 4) else OP_UNION for index in range(6)]
    return reset_traffic(case, rng, [16, 24], opcodes)


def case_union_throughput(rng):
    case = Case("union_throughput", 0x00_2000_0000, FLAG_FLOOR)

    # one step per counted cycle, with every fiber in one run and heads that reach their ends at different steps
    case.parameter = 1000
    for operand in range(NUM_OPERANDS):
        padding_root(rng, case.forests[operand], 2)
    for mask, lengths in ((0b0011, (120, 40)), (0b0111, (20, 110, 60)), (0b1111, (90, 10, 50, 120)), (0b1100, (0, 100))):
        roots = [None] * NUM_OPERANDS
        operands = [operand for operand in range(NUM_OPERANDS) if mask >> operand & 1]
        for operand, length in zip(operands, lengths):
            coordinates = sorted(rng.sample(range(3 * length), length))
            roots[operand] = case.forests[operand].add_root(leaf_fiber(coordinates))
        case.task(roots, 1, mask, OP_UNION, rng)
    for mask in (0b0101, 0b1010):
        roots = [None] * NUM_OPERANDS
        for operand in range(NUM_OPERANDS):
            if mask >> operand & 1:
                fiber = random_tree(rng, 2, [12, 120], [0.6, rng.choice((0.2, 0.5, 0.8))], [0, 0])
                roots[operand] = case.forests[operand].add_root(fiber)
        case.task(roots, 2, mask, OP_UNION, rng)
    return case


def case_union_workload(rng):
    case = Case("union_workload", 0x12_4000_0000, FLAG_FLOOR)

    # Tasks 0 and 4 are union, and the top's dispatch gives both to lane 0, so that at most one lane
    # emits on every step. The merge takes one slot of a lane per cycle, so a lane that emits on every
    # step can't make up a cycle in which it was passed over. Its leaf fibers are kept to eight entries
    # or fewer, so that its slots drain while it descends, and the intersect pairs match less often
    # than in workload.
    case.parameter = 1000
    for index, mask in enumerate((0b0011, 0b1100, 0b0101, 0b1010, 0b0011, 0b0110, 0b1001, 0b1100)):
        pair = [operand for operand in range(NUM_OPERANDS) if mask >> operand & 1]
        union = index % 4 == 0
        outer = interleaved_pair(rng, 120 if union else 24, 1 / 3)
        fibers = (Fiber(), Fiber())
        for side in range(2):
            for coordinate in outer[side]:
                inner = sorted(rng.sample(range(16), 5)) if union else []
                fibers[side].append([coordinate, leaf_fiber(inner)])
        for coordinate in sorted(set(outer[0]) & set(outer[1])):
            inner = interleaved_pair(rng, 8 if union else 180, 1 / 3 if union else 1 / 4)
            for side in range(2):
                for entry in fibers[side]:
                    if entry[0] == coordinate:
                        entry[1] = leaf_fiber(inner[side])
        roots = [None] * NUM_OPERANDS
        for side, operand in enumerate(pair):
            roots[operand] = case.forests[operand].add_root(Fiber(tuple(entry) for entry in fibers[side]))
        case.task(roots, 2, mask, OP_UNION if union else OP_INTERSECT, rng)
    return case


CASES = {
    "workload": case_workload,
    "starve_r1": case_starve_r1,
    "equal_1024": case_equal_1024,
    "run_boundary": case_run_boundary,
    "first_probe": case_first_probe,
    "reserved": case_reserved,
    "operands": case_operands,
    "empty": case_empty,
    "contexts": case_contexts,
    "reset": case_reset,
    "random_wide": lambda rng: case_random(rng, "random_wide", 0x0F_FFFF_0000, 7, (1, 2), [300, 24], [0.45, 0.5], 0.05, False, 2, [0.95, 0.7, 0.2, 0.05]),
    "random_deep": lambda rng: case_random(rng, "random_deep", 0xC3_0000_0000, 16, (3, 8), [4, 3, 3, 3, 3, 3, 3, 3], [0.6] * 8, 0.05, True),
    "random_mixed": lambda rng: case_random(rng, "random_mixed", 0x40_0000_0400, 16, (1, 4), [48, 3, 3, 6], [0.8, 0.7, 0.7, 0.7], 0.1, True, 1, [0.95, 0.5, 0.1]),
    "top_r2": case_top_r2,
    "top_r3": case_top_r3,
    "top_r6": case_top_r6,
    "top_lanes": case_top_lanes,
    "top_inval_a": lambda rng: case_top_inval(rng, False),
    "top_inval_b": lambda rng: case_top_inval(rng, True),
}

# Cases of the final revision, always written with union mode. A twin is a base case that holds opcode 1,
# built from the base case's own stream.
UNION_CASES = {
    "union_operands": ("union_operands", case_union_operands),
    "union_random": ("union_random", case_union_random),
    "union_reset": ("union_reset", case_union_reset),
    "union_throughput": ("union_throughput", case_union_throughput),
    "union_workload": ("union_workload", case_union_workload),
    "union_reserved": ("reserved", CASES["reserved"]),
    "union_random_wide": ("random_wide", CASES["random_wide"]),
    "union_random_deep": ("random_deep", CASES["random_deep"]),
    "union_random_mixed": ("random_mixed", CASES["random_mixed"]),
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the walker.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--union", action="store_true", help="expect union mode on opcode 1 (final revision)")
    arguments = parser.parse_args()

    for name, builder in CASES.items():
        # every case draws from its own stream, so that a change to one leaves the others as they are
        rng = random.Random(f"{SEED}:{name}")
        rng.union_enabled = arguments.union
        case = builder(rng)
        case.build(rng, arguments.union)
        case.write(os.path.join(arguments.out, case.name))
        print(case.summary())

    for name, (stream, builder) in UNION_CASES.items():
        rng = random.Random(f"{SEED}:{stream}")
        rng.union_enabled = True
        case = builder(rng)
        case.name = name
        case.build(rng, True)
        case.write(os.path.join(arguments.out, case.name))
        print(case.summary())


if __name__ == "__main__":
    main()
