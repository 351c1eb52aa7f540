from collections import deque

PORTS = 4
ROWS = 128
ROW_BYTES = 16
DESCRIPTORS = 8
BEAT_BYTES = 32
OUT_BYTES = 8


class OutBeat:
    """One out_ beat of a port."""

    __slots__ = ("data", "start", "end", "error")

    def __init__(self, data, start, end, error):
        self.data = data
        self.start = start
        self.end = end
        self.error = error


class StreamBeat:
    __slots__ = ("port", "data", "last", "error", "truncated")

    def __init__(self, port, data, last, error, truncated):
        self.port = port
        self.data = data
        self.last = last
        self.error = error
        self.truncated = truncated

    @property
    def keep(self):
        return (1 << len(self.data)) - 1

    @property
    def user(self):
        if not self.last:
            return 0
        return int(self.error) | int(self.truncated) << 1


def out_beats(data, error, width=OUT_BYTES):
    beats = []
    for start in range(0, len(data), width):
        end = start + width >= len(data)
        beats.append(OutBeat(data[start:start + width], start == 0, end, error and end))
    return beats


class OutputFifo:
    """Rows of 16 bytes (two out_ beats) with a descriptor per packet.

    A packet is admitted at its first beat while fewer than 127 rows are in use and
    a descriptor is free. Otherwise it is lost whole. A later row that can only get
    the last free row becomes the end of the packet if its first beat is not the
    packet's end: it holds that beat alone, the packet is marked truncated, and the
    rest of it is dropped. Lost and truncated packets are both counted."""

    def __init__(self):
        self.rows = deque()  # (bytes, end, error, truncated)
        self.descriptors = 0
        self.half_row = None
        self.open = False
        self.dropped = 0
        self.delivered = 0

    def rows_used(self):
        return len(self.rows) + (self.half_row is not None)

    def write_row(self, data, end, error, truncated):
        self.rows.append((data, end, error, truncated))
        if end:
            self.descriptors += 1
            self.open = False

    def push(self, beat):
        if beat.start:
            self.half_row = None
            self.open = self.rows_used() < ROWS - 1 and self.descriptors < DESCRIPTORS
            if not self.open:
                self.dropped += 1
                return
        elif not self.open:
            return

        if self.half_row is not None:
            self.write_row(self.half_row + beat.data, beat.end, beat.error, False)
            self.half_row = None
        elif beat.end:
            self.write_row(list(beat.data), True, beat.error, False)
        elif not beat.start and self.rows_used() >= ROWS - 1:
            self.write_row(list(beat.data), True, False, True)
            self.dropped += 1
        else:
            self.half_row = list(beat.data)

    def beat_ready(self):
        if not self.rows:
            return False
        return self.rows[0][1] or len(self.rows) >= 2

    def pop(self, port):
        data, end, error, truncated = self.rows.popleft()
        if not end:
            second, end, error, truncated = self.rows.popleft()
            data = data + second
        if end:
            self.descriptors -= 1
            self.delivered += 1
        return StreamBeat(port, data, end, error, truncated)


class Merger:
    def __init__(self):
        self.fifos = [OutputFifo() for _ in range(PORTS)]
        self.last_port = PORTS - 1

    def cycle(self, ready):
        if not ready:
            return None
        for step in range(1, PORTS + 1):
            port = (self.last_port + step) % PORTS
            if self.fifos[port].beat_ready():
                self.last_port = port
                return self.fifos[port].pop(port)
        return None


def simulate(port_schedules, ready, cycles):
    """port_schedules[k] maps a cycle to port k's out_ beat. ready(cycle) gives tready.

    Macro read latency and register stages are left out, so the order of beats
    between ports is only indicative. The packets of each port are exact."""
    merger = Merger()
    beats = []
    for cycle in range(cycles):
        beat = merger.cycle(ready(cycle))
        if beat is not None:
            beats.append(beat)
        for port, schedule in enumerate(port_schedules):
            if cycle in schedule:
                merger.fifos[port].push(schedule[cycle])
    return beats, merger


def packets_by_port(beats):
    """Groups stream beats into (data, error, truncated) per port."""
    result = [[] for _ in range(PORTS)]
    current = [[] for _ in range(PORTS)]
    for beat in beats:
        current[beat.port].extend(beat.data)
        if beat.last:
            result[beat.port].append((current[beat.port], beat.error, beat.truncated))
            current[beat.port] = []
    return result


def line_rate_schedule(packets, bytes_per_cycle, first_cycle=0):
    """out_ beats of (data, error) packets, at an average of bytes_per_cycle."""
    schedule = {}
    time = float(first_cycle)
    for data, error in packets:
        for beat in out_beats(data, error):
            cycle = int(time)
            while cycle in schedule:
                cycle += 1
            schedule[cycle] = beat
            time = max(time + len(beat.data) / bytes_per_cycle, cycle + 1)
    return schedule
