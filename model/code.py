# canberra-fec code and schedule checks

import argparse
import collections
import functools
import random
import sys

Z = 64
COLUMNS = 24
ROWS = 3
MEMORY = 2
INFO_COLUMNS = 21
PARITY_COLUMNS = (21, 22, 23)
EDGES = 24
LAYER_CYCLES = 2 * EDGES
FULL_SHIFT = 12 * LAYER_CYCLES
SHIFT_BUDGET = 640
LAG_RANGE = range(25, 48)
PAIR_SHIFTS = 6
ROW_ORDER = (2, 1, 0)

KNOWN_ZERO = 0
FROZEN = 1
ACTIVE = 2

# The seeded search below does not reproduce this table, so it is the
# table of record and the script checks it instead of regenerating it.
SHIFTS = (
    (37, 4, 63, 39, 29, 26, 47, 29, 54, 24, 54, 41, 45, 63, 42, 44, 46, 63, 38, 21, 57, 7, 1, 63),
    (45, 23, 24, 0, 53, 5, 38, 35, 0, 31, 13, 37, 28, 10, 48, 16, 49, 52, 60, 37, 15, 24, 61, 54),
    (44, 24, 10, 26, 51, 4, 14, 32, 57, 49, 48, 10, 14, 27, 43, 44, 18, 50, 43, 40, 56, 56, 54, 35),
)


def block_row(d, j):
    return (j + d) % ROWS


def row_members(shifts, r):
    return [(d, j, shifts[d][j]) for d in range(MEMORY + 1) for j in range(COLUMNS) if block_row(d, j) == r]


def even_edges(shifts, r):
    return sum((j + s) % 2 == 0 for d, j, s in row_members(shifts, r))


def row_edges(shifts, r):
    # Put the even edges on even edge numbers, each group in d and j order
    members = row_members(shifts, r)
    even = [edge for edge in members if (edge[1] + edge[2]) % 2 == 0]
    odd = [edge for edge in members if (edge[1] + edge[2]) % 2 == 1]
    if len(even) != EDGES // 2:
        raise ValueError(f"row {r} has {len(even)} even edges, not {EDGES // 2}")
    order = [None] * EDGES
    order[0::2] = even
    order[1::2] = odd
    return order


def edge_table(shifts=SHIFTS):
    return [row_edges(shifts, r) for r in range(ROWS)]


def shift_layers(n, row_order=ROW_ORDER):
    t = n - 3
    return [(c, r) for c in range(max(t, 0), t + 4) for r in row_order]


def variable_state(p, t):
    if p < 0:
        return KNOWN_ZERO
    if p < t:
        return FROZEN
    return ACTIVE


def layer_reads(shifts, r):
    # List the reads of one layer as (edge, half, d, j, s, word parity)
    edges = row_edges(shifts, r)
    reads = []
    for cycle in range(LAYER_CYCLES):
        half = cycle // EDGES
        e = cycle if half == 0 else LAYER_CYCLES - 1 - cycle
        d, j, s = edges[e]
        reads.append((e, half, d, j, s, (half + s) % 2))
    return reads


def four_cycles(shifts):
    # Columns ja and jb at positions delta apart share the check rows of
    # dx and dy; unset shifts (None) close no cycle
    found = []
    for ja in range(COLUMNS):
        for jb in range(ja + 1, COLUMNS):
            for delta in range(-MEMORY, MEMORY + 1):
                if (ja - jb - delta) % ROWS:
                    continue
                for dx in range(MEMORY + 1):
                    for dy in range(dx + 1, MEMORY + 1):
                        if not (0 <= dx + delta <= MEMORY and 0 <= dy + delta <= MEMORY):
                            continue
                        values = (shifts[dx][ja], shifts[dy][ja], shifts[dy + delta][jb], shifts[dx + delta][jb])
                        if None in values:
                            continue
                        if (values[0] - values[1] + values[2] - values[3]) % Z == 0:
                            found.append((ja, jb, delta, dx, dy))
    return found


def search(seed):
    rng = random.Random(seed)
    for attempt in range(1, 1001):
        shifts = [[None] * COLUMNS for _ in range(MEMORY + 1)]
        even = [0] * ROWS
        odd = [0] * ROWS
        complete = True
        for d in range(MEMORY + 1):
            for j in range(COLUMNS):
                r = block_row(d, j)

                # Try the shifts in random order
                candidates = list(range(Z))
                rng.shuffle(candidates)
                for s in candidates:
                    if (j + s) % 2 == 0 and even[r] == EDGES // 2:
                        continue
                    if (j + s) % 2 == 1 and odd[r] == EDGES // 2:
                        continue
                    shifts[d][j] = s
                    if not four_cycles(shifts):
                        break
                    shifts[d][j] = None

                # Count the bank parity kept
                if shifts[d][j] is None:
                    complete = False
                    break
                if (j + shifts[d][j]) % 2 == 0:
                    even[r] += 1
                else:
                    odd[r] += 1
            if not complete:
                break
        if complete:
            return tuple(tuple(row) for row in shifts), attempt
    raise RuntimeError("search found no table")


def tanner_graph(shifts, positions):
    variables = positions * COLUMNS * Z
    adjacency = [[] for _ in range(variables + positions * ROWS * Z)]
    for c in range(positions):
        for r in range(ROWS):
            for d, j, s in row_members(shifts, r):
                p = c - d
                if p < 0:
                    continue
                for m in range(Z):
                    check = variables + (c * ROWS + r) * Z + m
                    variable = (p * COLUMNS + j) * Z + (m + s) % Z
                    adjacency[check].append(variable)
                    adjacency[variable].append(check)
    return adjacency


def shortest_cycles_through(adjacency, root, max_length):
    # Count the shortest paths from root by their first edge. The first level
    # that holds a node reached through two first edges closes the shortest
    # cycles through root, one for each pair of such paths.
    seen = {root}
    frontier = {}
    for child in adjacency[root]:
        frontier[child] = collections.Counter({child: 1})
        seen.add(child)
    level = 1
    while frontier and 2 * (level + 1) <= max_length:
        following = collections.defaultdict(collections.Counter)
        for node, branches in frontier.items():
            for neighbour in adjacency[node]:
                if neighbour not in seen:
                    following[neighbour].update(branches)
        level += 1

        # Pair paths of different first edges
        cycles = 0
        for branches in following.values():
            values = list(branches.values())
            total = sum(values)
            cycles += (total * total - sum(v * v for v in values)) // 2
        if cycles:
            return 2 * level, cycles
        seen.update(following)
        frontier = following
    return None, 0


def cycle_sets_through(adjacency, root, length):
    # Grow non-backtracking paths of half the length
    paths = [(child, (root, child)) for child in adjacency[root]]
    for _ in range(length // 2 - 1):
        paths = [(branch, path + (neighbour,)) for branch, path in paths
                 for neighbour in adjacency[path[-1]] if neighbour != path[-2]]

    # Join paths of different first edges that end together
    ends = collections.defaultdict(list)
    for branch, path in paths:
        ends[path[-1]].append((branch, path))
    found = set()
    for group in ends.values():
        for a in range(len(group)):
            for b in range(a + 1, len(group)):
                if group[a][0] != group[b][0]:
                    found.add(frozenset(group[a][1]) | frozenset(group[b][1]))
    return found


def rotate_node(node, variables, amount):
    base = 0 if node < variables else variables
    block, offset = divmod(node - base, Z)
    return base + block * Z + (offset + amount) % Z


def girth_report(shifts, positions=12, max_length=16):
    adjacency = tanner_graph(shifts, positions)
    variables = positions * COLUMNS * Z
    middle = positions // 2

    # Search from bit 0 of every column of the middle position
    per_column = []
    for j in range(COLUMNS):
        root = (middle * COLUMNS + j) * Z
        per_column.append(shortest_cycles_through(adjacency, root, max_length))
    lengths = [length for length, _ in per_column if length is not None]
    girth = min(lengths) if lengths else None

    # Collect the distinct shortest cycles of all 1,536 variables by rotation
    through_position = None
    if girth is not None and girth <= 8:
        cycles = set()
        for j in range(COLUMNS):
            root = (middle * COLUMNS + j) * Z
            for vertex_set in cycle_sets_through(adjacency, root, girth):
                for amount in range(Z):
                    cycles.add(frozenset(rotate_node(node, variables, amount) for node in vertex_set))
        through_position = len(cycles)
    return girth, per_column, through_position


@functools.lru_cache(maxsize=None)
def bank_schedule(shifts, n, lag, row_order=ROW_ORDER):
    # Expand one shift into its reads and write-backs
    t = n - 3
    reads = []
    writes = []
    for layer, (c, r) in enumerate(shift_layers(n, row_order)):
        for cycle, (e, half, d, j, s, parity) in enumerate(layer_reads(shifts, r)):
            k = layer * LAYER_CYCLES + cycle
            p = c - d
            state = variable_state(p, t)
            bank = (j + parity) % 2
            word = (p, j, parity)
            reads.append((k, bank, word, state))
            if state == ACTIVE:
                writes.append((k + lag, bank, word))
    return tuple(reads), tuple(writes)


def bank_collision(reads, writes):
    # Find the first cycle with two accesses to one bank
    events = [(k, bank, "read") for k, bank, word, state in reads]
    events += [(k, bank, "write-back") for k, bank, word in writes]
    seen = {}
    for cycle, bank, kind in sorted(events):
        if (cycle, bank) in seen:
            return cycle, bank, seen[(cycle, bank)], kind
        seen[(cycle, bank)] = kind
    return None


def word_hazard(reads, writes):
    # Find the first read of a word whose last read is not yet written back
    events = [(k, 1, word, state == ACTIVE) for k, bank, word, state in reads if state != KNOWN_ZERO]
    events += [(k, 0, word, True) for k, bank, word in writes]
    pending = collections.Counter()
    for cycle, kind, word, active in sorted(events):
        if kind == 0:
            pending[word] -= 1
            continue
        if pending[word] > 0:
            return cycle, word
        if active:
            pending[word] += 1
    return None


def schedule_pair(shifts, n, lag, offset, row_order=ROW_ORDER):
    # Start shift n + 1 offset cycles after shift n
    reads_a, writes_a = bank_schedule(shifts, n, lag, row_order)
    reads_b, writes_b = bank_schedule(shifts, n + 1, lag, row_order)
    reads = reads_a + tuple((k + offset, bank, word, state) for k, bank, word, state in reads_b)
    writes = writes_a + tuple((k + offset, bank, word) for k, bank, word in writes_b)
    return bank_collision(reads, writes), word_hazard(reads, writes)


def free_slots(shifts, n, lag, period, row_order=ROW_ORDER):
    # Fold the write-backs of the tail into the next period
    reads, writes = bank_schedule(shifts, n, lag, row_order)
    busy = set((k % period, bank) for k, bank, word, state in reads)
    busy |= set((k % period, bank) for k, bank, word in writes)
    return [sum((k, bank) not in busy for k in range(period)) for bank in range(2)]


def sweep_pairs(shifts, lag, row_order):
    # Start each next shift at every even offset from the end of the reads
    collisions = []
    early_hazards = []
    late_hazards = []
    for n in range(PAIR_SHIFTS):
        reads, writes = bank_schedule(shifts, n, lag, row_order)
        # A shortened shift is followed only once its write-back has ended
        start = FULL_SHIFT if len(reads) == FULL_SHIFT else max(k for k, bank, word in writes) + 1
        start += start % 2
        for offset in range(start, SHIFT_BUDGET + 1, 2):
            collision, hazard = schedule_pair(shifts, n, lag, offset, row_order)
            if collision is not None:
                collisions.append((n, offset, collision))
            if hazard is not None:
                target = late_hazards if offset >= FULL_SHIFT else early_hazards
                target.append((n, offset, hazard))
    return collisions, early_hazards, late_hazards


def layer_columns(c, r):
    return set((c - d, j) for d in range(MEMORY + 1) for j in range(COLUMNS)
               if block_row(d, j) == r and c - d >= 0)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def note(self, text):
        print("      " + text, flush=True)


def describe_collision(collision):
    cycle, bank, first, second = collision
    return f"cycle {cycle}, bank {bank}, {first} and {second}"


def describe_hazard(item):
    n, offset, (cycle, word) = item
    return (f"shift {n}, next start {offset}: word (p {word[0]}, j {word[1]}, parity {word[2]}) "
            f"read at cycle {cycle} before the write-back of its last read")


def check_structure(report, shifts):
    print("structure of B0, B1 and B2")
    for d in range(MEMORY + 1):
        per_column = [sum(block_row(d, j) == r for r in range(ROWS)) for j in range(COLUMNS)]
        per_row = [sum(block_row(d, j) == r for j in range(COLUMNS)) for r in range(ROWS)]
        report.check(all(v == 1 for v in per_column) and all(v == 8 for v in per_row),
                     f"B{d}: one nonzero per column, row weights {per_row}")
    report.check([block_row(0, j) for j in PARITY_COLUMNS] == [0, 1, 2],
                 "parity columns 21, 22, 23 fall in B0 rows 0, 1, 2")
    for r in range(ROWS):
        parity = [j for d, j, s in row_members(shifts, r) if d == 0 and j in PARITY_COLUMNS]
        report.check(len(parity) == 1, f"B0 row {r} holds one parity column ({parity})")
    report.check(all(0 <= s < Z for row in shifts for s in row), "every shift lies in 0 to 63")
    disjoint = all(not (layer_columns(6, a) & layer_columns(6, b)) for a in range(ROWS) for b in range(a + 1, ROWS))
    report.check(disjoint, "the three rows of one position share no block column, so their order "
                 "does not change the decoding")


def check_consecutive_layers(report, row_order, shifts_run=9):
    print(f"consecutive layers, rows in the order {row_order}")
    # Skip the step after a shortened shift, which waits for its write-back
    sequence = [(n, c, r) for n in range(shifts_run) for c, r in shift_layers(n, row_order)]
    clashes = []
    for (n0, c0, r0), (n1, c1, r1) in zip(sequence, sequence[1:]):
        if n0 != n1 and n0 < 3:
            continue
        shared = layer_columns(c0, r0) & layer_columns(c1, r1)
        if shared:
            clashes.append(((n0, c0, r0), (n1, c1, r1), len(shared)))
    within = [item for item in clashes if item[0][0] == item[1][0]]
    across = [item for item in clashes if item[0][0] != item[1][0]]
    for (n0, c0, r0), (n1, c1, r1), count in within[:3] + across[:3]:
        report.note(f"shift {n0} layer (c {c0}, row {r0}) then shift {n1} layer (c {c1}, row {r1}): "
                    f"{count} shared block columns")
    report.check(not within, f"no shared block column within a shift, shifts 0 to {shifts_run - 1} "
                 f"({len(within)} pairs share)")
    report.check(not across, f"no shared block column from the last layer of a shift to the first of the next "
                 f"({len(across)} pairs share)")


def check_banks(report, shifts):
    print("bank rule and schedule ROM")
    balanced = True
    for r in range(ROWS):
        even = even_edges(shifts, r)
        balanced &= report.check(even == EDGES // 2, f"row {r}: {even} of 24 edges have (j + S) even")
    if not balanced:
        report.check(False, "schedule ROM cannot be formed without the bank balance")
        return False
    for r in range(ROWS):
        reads = layer_reads(shifts, r)
        half0 = all((j + parity) % 2 == e % 2 for e, half, d, j, s, parity in reads if half == 0)
        by_cycle = all((j + parity) % 2 == cycle % 2 for cycle, (e, half, d, j, s, parity) in enumerate(reads))
        report.check(half0 and by_cycle, f"row {r}: half 0 reads bank e mod 2, both halves read bank cycle mod 2")
    return True


def check_girth(report, shifts):
    print("girth of the coupled graph (12 positions, BFS from bit 0 of each column of position 6)")
    girth, per_column, through_position = girth_report(shifts)
    lengths = collections.Counter(length for length, _ in per_column)
    report.note("shortest cycle through each column: " +
                ", ".join(f"length {length}: {count} columns" for length, count in lengths.items()))
    report.note("cycles of that length through bit 0 of column j: " +
                " ".join(f"{j}:{count}" for j, (length, count) in enumerate(per_column)))
    if through_position is not None:
        report.note(f"distinct {girth}-cycles through the variables of one position: {through_position}")
    report.check(girth is not None, "a cycle lies within the search depth of 16")
    report.check(girth is not None and girth > 4, f"girth {girth}, no 4-cycle")
    base = four_cycles(shifts)
    report.check(not base, f"no 4-cycle condition holds in the base graph ({len(base)} found)")


def check_schedule(report, shifts, lag, row_order):
    print(f"bank schedule of one shift, lag {lag}, rows in the order {row_order}")
    for n in range(PAIR_SHIFTS):
        reads, writes = bank_schedule(shifts, n, lag, row_order)
        collision = bank_collision(reads, writes)
        report.check(collision is None, f"shift {n}: {len(reads)} reads, {len(writes)} write-backs, "
                     + (describe_collision(collision) if collision else "no bank collision"))
    for period in (FULL_SHIFT, SHIFT_BUDGET):
        slots = free_slots(shifts, 5, lag, period, row_order)
        report.check(min(slots) >= 54, f"shift period {period}: free slots {slots[0]} in bank 0 and {slots[1]} "
                     f"in bank 1 cover the 54 loading and retirement accesses of each bank")

    print(f"next shift at every even offset up to {SHIFT_BUDGET}, lag {lag}")
    collisions, early_hazards, late_hazards = sweep_pairs(shifts, lag, row_order)
    report.check(not collisions, f"shifts 0 to {PAIR_SHIFTS} in pairs: {len(collisions)} offsets with a bank collision")
    if late_hazards:
        report.note("first: " + describe_hazard(late_hazards[0]))
    report.check(not late_hazards, f"no read of a word before the write-back of its last read, next start "
                 f"{FULL_SHIFT} or later ({len(late_hazards)} offsets with a hazard)")
    if early_hazards:
        report.note("first: " + describe_hazard(early_hazards[0]))
    report.check(not early_hazards, f"no such hazard when a shortened shift is followed early, next start "
                 f"below {FULL_SHIFT} ({len(early_hazards)} offsets with a hazard)")

    print("next shift at an odd offset while write-backs still run (expected collisions)")
    for offset in (FULL_SHIFT + 1, FULL_SHIFT + 15, FULL_SHIFT + lag - 2):
        collision, hazard = schedule_pair(shifts, 5, lag, offset, row_order)
        report.check(collision is not None, f"lag {lag}, next start {offset}: expected collision at " +
                     (describe_collision(collision) if collision else "none found"))


def check_lag_range(report, shifts, row_order):
    print("every lag from 25 to 47, even lags being expected collisions")
    passing = []
    hazard_free = []
    for lag in LAG_RANGE:
        if lag % 2 == 0:
            reads, writes = bank_schedule(shifts, 5, lag, row_order)
            first = bank_collision(reads, writes)
            report.check(first is not None, f"lag {lag}: expected collision at " +
                         (describe_collision(first) if first else "none found"))
            continue
        single = [n for n in range(PAIR_SHIFTS) if bank_collision(*bank_schedule(shifts, n, lag, row_order))]
        collisions, early_hazards, late_hazards = sweep_pairs(shifts, lag, row_order)
        clean = not single and not collisions
        report.check(clean, f"lag {lag}: no bank collision in a shift or across the boundary")
        if clean:
            passing.append(lag)
        if not late_hazards:
            hazard_free.append(lag)
    report.note("odd lags without a bank collision: " + (" ".join(map(str, passing)) or "none"))
    report.note(f"odd lags without a word hazard at next starts of {FULL_SHIFT} or later: " +
                (" ".join(map(str, hazard_free)) or "none"))


def inject_four_cycle(shifts):
    # Close a 4-cycle of columns ja and jb in rows of B0 and B1, keeping the
    # parity of the changed shift so that the bank rule still holds
    table = [list(row) for row in shifts]
    for ja in range(COLUMNS):
        for jb in range(ja + 1, COLUMNS):
            if (ja - jb) % ROWS:
                continue
            value = (table[0][ja] - table[1][ja] + table[1][jb]) % Z
            if value % 2 == table[0][jb] % 2:
                print(f"injected: S[0][{jb}] {table[0][jb]} -> {value}, closing a 4-cycle with column {ja}")
                table[0][jb] = value
                return tuple(tuple(row) for row in table)
    raise RuntimeError("no 4-cycle could be injected")


def table_lines(widths, header, rows, span=None):
    rule = "  ".join("=" * w for w in widths)

    def cells(values):
        return "  ".join(str(v).rjust(w) for v, w in zip(values, widths)).rstrip()

    lines = [rule]

    # Label column groups above the header
    if span:
        labels, groups = span
        text = []
        dashes = []
        column = 0
        for label, count in zip(labels, groups):
            width = sum(widths[column:column + count]) + 2 * (count - 1)
            text.append(label.ljust(width))
            dashes.append("-" * width)
            column += count
        lines.append("  ".join(text).rstrip())
        lines.append("  ".join(dashes))

    lines.append(cells(header))
    lines.append(rule)
    lines += [cells(row) for row in rows]
    lines.append(rule)
    return ["   " + line for line in lines]


def write_rst(path, shifts):
    lines = [
        ".. Generated by model/code.py --write-rst from its table of shifts. Do not edit.",
        "",
        "The shifts are the table of record. The seeded greedy search of the code",
        "script does not reproduce them, so the script checks this table against",
        "the properties below instead of regenerating it.",
        "",
        ".. table:: Circulant shifts S[d][j], one row for each Bd",
        "",
    ]

    # Tabulate the shifts
    widths = [6] + [2] * COLUMNS
    header = ["Bd  j"] + list(range(COLUMNS))
    rows = [[f"B{d}"] + list(shifts[d]) for d in range(MEMORY + 1)]
    lines += table_lines(widths, header, rows)

    # Tabulate the edges in half-0 order
    lines += [
        "",
        "Edge e of row r is read in half 0 at cycle e of the layer, and in half 1",
        "at cycle 47 - e.",
        "",
        ".. table:: Edges of each block row in half-0 order",
        "",
    ]
    table = edge_table(shifts)
    widths = [4] + [2] * (3 * ROWS)
    header = ["Edge"] + ["d", "j", "S"] * ROWS
    rows = [[e] + [value for r in range(ROWS) for value in table[r][e]] for e in range(EDGES)]
    span = (["\\"] + [f"Row {r}" for r in range(ROWS)], [1] + [3] * ROWS)
    lines += table_lines(widths, header, rows, span)
    lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {path}")


def run_search(seed):
    found, attempts = search(seed)
    print(f"search with seed {seed}: table found after {attempts} attempt(s)")
    for d in range(MEMORY + 1):
        print(f"  B{d}: " + " ".join(f"{s:2}" for s in found[d]))

    # Hold both tables to the acceptance rule of the search
    report = Report()
    report.note("the table found " + ("equals" if found == SHIFTS else "differs from") + " the table of record")
    for name, table in (("table found", found), ("table of record", SHIFTS)):
        balanced = all(even_edges(table, r) == EDGES // 2 for r in range(ROWS))
        report.check(balanced, f"{name}: every row has 12 edges with (j + S) even")
        report.check(not four_cycles(table), f"{name}: no 4-cycle")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Search, check and tabulate the circulant shifts.")
    parser.add_argument("--check", action="store_true", help="check the code and schedule properties")
    parser.add_argument("--lag", type=int, default=33, help="write-back lag L of the main schedule report")
    parser.add_argument("--row-order", default="".join(str(r) for r in ROW_ORDER),
                        help="order of the rows within one check position, such as 012 or 210")
    parser.add_argument("--inject-4cycle", action="store_true",
                        help="change one shift so that it closes a 4-cycle; the girth check must then fail")
    parser.add_argument("--search", action="store_true", help="run the seeded greedy search and check its table")
    parser.add_argument("--seed", type=int, default=1, help="seed of the search")
    parser.add_argument("--write-rst", metavar="PATH", nargs="?", const="doc/shifts.rst",
                        help="write the shift and edge tables as reStructuredText (default doc/shifts.rst)")
    args = parser.parse_args()

    row_order = tuple(int(ch) for ch in args.row_order)
    if sorted(row_order) != list(range(ROWS)):
        parser.error("--row-order must name rows 0, 1 and 2 once each")
    if args.lag not in LAG_RANGE or args.lag % 2 == 0:
        parser.error("--lag must be odd and between 25 and 47")
    if args.inject_4cycle and args.write_rst:
        parser.error("--inject-4cycle would write a broken table")
    if args.search:
        return run_search(args.seed)

    shifts = inject_four_cycle(SHIFTS) if args.inject_4cycle else SHIFTS
    if args.write_rst:
        write_rst(args.write_rst, shifts)
    if not args.check:
        return 0

    report = Report()
    check_structure(report, shifts)
    check_consecutive_layers(report, row_order)
    banks_hold = check_banks(report, shifts)
    check_girth(report, shifts)
    if banks_hold:
        check_schedule(report, shifts, args.lag, row_order)
        check_lag_range(report, shifts, row_order)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
