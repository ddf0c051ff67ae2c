# Memory port schedule

import sys
from collections import namedtuple

Access = namedtuple("Access", "engine what memory port kind cycle lanes")

CELL_TIME = 13
WALK_STEP = 2
PORT0_STAGE = 1

# Byte lanes of the two state banks
HEAD = ("0.0", "0.1")
TAIL = ("0.2", "0.3")
FLAGS = ("0.3",)
FRAMES = ("1.0", "1.1")
THRESHOLD = ("1.2", "1.3")
EVERY_LANE = HEAD + TAIL + FRAMES + THRESHOLD

# Writes issued from one cycle before to one cycle after a read are merged
# into its data
FORWARD_WINDOW = (-1, 1)

# Cycles are issue cycles at the logic side of the port, counted from phase 0
# of the cell time in which the engine starts. A cycle of 13 or more falls in
# the next cell time.
SCHEDULE = (
    Access("dequeue", "circuit state", "state", 1, "read", 0, HEAD + TAIL + FRAMES),
    Access("dequeue", "head entry", "link", 0, "read", 2, ()),
    Access("dequeue", "head, frames", "state", 0, "write", 6, HEAD + FRAMES),
    Access("admission", "circuit state", "state", 1, "read", 1, FLAGS + THRESHOLD),
    Access("admission", "flags", "state", 0, "write", 5, FLAGS),
    Access("link", "circuit state", "state", 1, "read", 5, HEAD + TAIL + FRAMES),
    Access("link", "tail, frames", "state", 0, "write", 8, HEAD + TAIL + FRAMES),
    Access("link", "new entry", "link", 0, "write", 8, ()),
    Access("link", "old tail next", "link", 0, "write", 10, ()),
    Access("management read", "circuit state", "state", 1, "read", 8, EVERY_LANE),
    Access("management write", "threshold", "state", 0, "write", 9, THRESHOLD),
    Access("push-out", "capture or close", "state", 1, "read", 11, HEAD + TAIL + FRAMES),
    Access("push-out", "capture or close", "state", 0, "write", 14, HEAD + TAIL + FRAMES),
    Access("free list", "refill", "link", 0, "read", 0, ()),
    Access("release", "free list push", "link", 0, "write", 6, ()),
    Access("spare", "reserved", "link", 0, "read", 4, ()),
)

# Link accesses of two engines that can meet on one slot
LINK_HAZARDS = (
    (("link", "new entry"), ("dequeue", "head entry")),
    (("link", "old tail next"), ("dequeue", "head entry")),
)


def sample_cycle(access):
    if access.port == 0:
        return access.cycle + PORT0_STAGE
    return access.cycle


def array_time(access):
    # The macro samples at the end of the sample cycle and reads or writes
    # its array after the falling edge of the next cycle, so times are in
    # half cycles.
    return 2 * (sample_cycle(access) + 1) + 1


def ready_cycle(access):
    return sample_cycle(access) + 2


def find(schedule, engine, what):
    for access in schedule:
        if access.engine == engine and access.what == what:
            return access
    raise KeyError((engine, what))


def engines(schedule):
    names = []
    for access in schedule:
        if access.engine not in names:
            names.append(access.engine)
    return names


def engine_accesses(schedule, engine):
    return [access for access in schedule if access.engine == engine]


def shifted(access, cell_time):
    return access._replace(cycle=access.cycle + cell_time * CELL_TIME)


def phase(access):
    return access.cycle % CELL_TIME


def check_rules(schedule):
    errors = []

    # Keep scheduled link port-0 accesses to even phases 0 to 10
    for access in schedule:
        if access.memory == "link" and access.port == 0 and (phase(access) % 2 or phase(access) > 10):
            errors.append(f"{access.engine} {access.what}: link port 0 in phase {phase(access)}")

    # Keep port 1 of the link banks for the walk
    for access in schedule:
        if access.memory == "link" and access.port == 1:
            errors.append(f"{access.engine} {access.what}: link port 1 belongs to the walk")

    # Read state on port 1 and write it on port 0
    for access in schedule:
        if access.memory == "state" and (access.port == 1) != (access.kind == "read"):
            errors.append(f"{access.engine} {access.what}: state {access.kind} on port {access.port}")
    return errors


def check_ports(schedule, memory, cell_times=4):
    errors = []
    busy = {}
    for n in range(cell_times):
        for access in schedule:
            access = shifted(access, n)
            if access.memory != memory:
                continue
            busy.setdefault((access.memory, access.port, sample_cycle(access)), []).append(access)
    for (memory, port, cycle), users in sorted(busy.items()):
        if len(users) > 1:
            names = ", ".join(f"{user.engine} {user.what}" for user in users)
            message = f"{memory} port {port} phase {cycle % CELL_TIME} at the macro: {names}"
            if message not in errors:
                errors.append(message)
    return errors


def check_dependencies(schedule):
    errors = []
    for engine in engines(schedule):
        accesses = sorted(engine_accesses(schedule, engine), key=lambda access: access.cycle)
        for index, read in enumerate(accesses):
            if read.kind != "read":
                continue
            for later in accesses[index + 1:]:
                if later.cycle < ready_cycle(read):
                    errors.append(f"{engine} {later.what} in cycle {later.cycle} needs the "
                                  f"{read.what} read data of cycle {ready_cycle(read)}")
    return errors


def walk(schedule, start, length=2 * CELL_TIME):
    # Every step reads one entry on port 1 and pushes the slot of the
    # previous step on port 0, in whichever of its two cycles is free.
    scheduled = {sample_cycle(access) % CELL_TIME for access in schedule
                 if access.memory == "link" and access.port == 0}
    steps = []
    cycle = start
    while cycle < start + length:
        free = [issue for issue in range(cycle, cycle + WALK_STEP)
                if (issue + PORT0_STAGE) % CELL_TIME not in scheduled]
        length_of_step = WALK_STEP if free else WALK_STEP + 1
        steps.append((cycle, length_of_step))
        cycle += length_of_step
    return steps


def check_walk(schedule):
    errors = []
    worst = 0.0
    for start in range(2 * CELL_TIME):
        steps = walk(schedule, start)
        worst = max(worst, sum(length for _, length in steps) / len(steps))
        for step, length in steps:
            if length > WALK_STEP:
                errors.append(f"walk from cycle {start}: step at cycle {step} takes {length} cycles")
    return errors, worst


def state_order(schedule, cell_times):
    # Every engine is one read-modify-write of the circuit's word, ordered
    # by its read, or by its write when it only writes.
    runs = []
    for n in range(cell_times):
        for engine in engines(schedule):
            accesses = [shifted(access, n) for access in engine_accesses(schedule, engine)
                        if access.memory == "state"]
            if not accesses:
                continue
            reads = [access for access in accesses if access.kind == "read"]
            writes = [access for access in accesses if access.kind == "write"]
            order = reads[0].cycle if reads else writes[0].cycle
            runs.append((order, reads, writes, n))
    runs.sort(key=lambda run: run[0])
    return runs


def check_forwarding(schedule, cell_times=5):
    # Look at the reads of the middle cell time, which has full history
    middle = cell_times // 2
    errors = []
    table = []
    runs = state_order(schedule, cell_times)
    for index, (_, reads, writes, n) in enumerate(runs):
        if n != middle:
            continue
        for read in reads:
            forwards = []
            for _, _, earlier_writes, _ in runs[:index]:
                for write in earlier_writes:
                    if array_time(write) < array_time(read) or not set(write.lanes) & set(read.lanes):
                        continue
                    forwards.append(write)
                    offset = write.cycle - read.cycle
                    if not FORWARD_WINDOW[0] <= offset <= FORWARD_WINDOW[1]:
                        errors.append(f"{read.engine} read in phase {phase(read)} misses the {write.engine} "
                                      f"write issued {offset} cycles after it")
            table.append((read, forwards))
            if len(forwards) > 2:
                errors.append(f"{read.engine} read in phase {phase(read)} needs {len(forwards)} forwards")

        # An earlier engine must not land a write on the same lanes later
        for _, _, earlier_writes, _ in runs[:index]:
            for write in earlier_writes:
                for own in writes:
                    if set(write.lanes) & set(own.lanes) and array_time(write) >= array_time(own):
                        errors.append(f"{write.engine} write in phase {phase(write)} lands after the "
                                      f"{own.engine} write in phase {phase(own)} that follows it")
    return errors, table


def check_link_hazards(schedule, cell_times=4):
    errors = []
    runs = []
    for n in range(cell_times):
        for engine in engines(schedule):
            accesses = [shifted(access, n) for access in engine_accesses(schedule, engine)]
            reads = [access for access in accesses if access.memory == "state" and access.kind == "read"]
            if reads:
                runs.append((reads[0].cycle, accesses))
    runs.sort(key=lambda run: run[0])
    for writer, reader in LINK_HAZARDS:
        for index, (_, accesses) in enumerate(runs):
            writes = [access for access in accesses if (access.engine, access.what) == writer]
            for _, later_accesses in runs[index + 1:]:
                for read in [access for access in later_accesses if (access.engine, access.what) == reader]:
                    for write in writes:
                        message = (f"{reader[0]} {reader[1]} in phase {phase(read)} misses "
                                   f"{writer[0]} {writer[1]} of phase {phase(write)}")
                        if array_time(write) >= array_time(read) and message not in errors:
                            errors.append(message)
    return errors


def state_load(schedule):
    reads = sum(1 for access in schedule if access.memory == "state" and access.kind == "read")
    writes = sum(1 for access in schedule if access.memory == "state" and access.kind == "write")

    # Without the second port and forwarding, an engine holds port 0 from its
    # read until its write, and that read returns one cycle later.
    held = {}
    for engine in engines(schedule):
        cycles = [access.cycle for access in engine_accesses(schedule, engine) if access.memory == "state"]
        if cycles:
            held[engine] = max(cycles) - min(cycles) + 1 + (PORT0_STAGE if len(cycles) > 1 else 0)
    return reads, writes, held


def table_rows(schedule):
    columns = (("link", 0), ("state", 1), ("state", 0))
    rows = []
    for number in range(CELL_TIME):
        row = [str(number)]
        for memory, port in columns:
            names = [f"{access.engine} {access.what}" for access in schedule
                     if (access.memory, access.port) == (memory, port) and phase(access) == number]
            if memory == "link" and not names and (number % 2 or number == 12):
                names = ["walk push"]
            row.append(", ".join(names) or "-")
        rows.append(row)
    return rows


def run(schedule=SCHEDULE):
    failures = 0

    def report(name, errors):
        nonlocal failures
        if errors:
            failures += 1
            print(f"  FAIL {name}")
            for error in errors[:6]:
                print(f"    {error}")
            if len(errors) > 6:
                print(f"    and {len(errors) - 6} more")
        else:
            print(f"  pass {name}")

    print("schedule: phase, link port 0, state port 1 read, state port 0 write")
    for row in table_rows(schedule):
        print(f"    {row[0]:>5}  " + " | ".join(f"{cell:<30}" for cell in row[1:]).rstrip())

    print("schedule: rules of the plan")
    report("port use by memory", check_rules(schedule))

    print("schedule: one access per port and cycle, two cell times with every engine active")
    report("link bank ports", check_ports(schedule, "link"))

    print("schedule: data dependencies inside each engine")
    report("read data before use", check_dependencies(schedule))

    print("schedule: push-out walk started at each of 26 cycles (R5)")
    errors, worst = check_walk(schedule)
    print(f"    worst rate {worst:.2f} cycles per slot")
    report("two cycles per slot", errors)

    print("schedule: state bank load per cell time (R8)")
    reads, writes, held = state_load(schedule)
    print(f"    port 1 reads {reads} of {CELL_TIME}, port 0 writes {writes} of {CELL_TIME}")
    print("    port 0 alone, no forwarding: "
          + ", ".join(f"{engine} {cycles}" for engine, cycles in held.items())
          + f", total {sum(held.values())} of {CELL_TIME}")
    report("state bank ports, reads on port 1 and writes on port 0", check_ports(schedule, "state"))

    print("schedule: state writes in flight at each read, by byte lane")
    errors, table = check_forwarding(schedule)
    for read, forwards in table:
        sources = ", ".join(f"{write.engine} (issued in phase {phase(write)})" for write in forwards) or "none"
        print(f"    {read.engine:<16} read in phase {phase(read):>2}: forward {sources}")
    report("forwarding, at most two and inside the window", errors)

    print("schedule: link entries that two engines meet on")
    report("link read after write", check_link_hazards(schedule))

    return failures


def main():
    failures = run()
    print("schedule: " + ("PASS" if failures == 0 else f"FAIL ({failures} checks)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
