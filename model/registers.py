"""Register file counters, cycle by cycle, for both metal revisions"""

COUNTER_BITS = 32
REVISION_ADDRESS = 0x01
COUNTER_ADDRESSES = {
    "PACKETS_GOOD": 0x02,
    "PACKETS_FAILED": 0x03,
    "ILLEGAL_TAGS": 0x04,
    "DISCARDED_SYMBOLS": 0x05,
}


class Counter:
    """One RO/RC counter (revision 1) or RO/WC counter (revision 0).

    Each call is one clk cycle with its events. A read returns the count
    before the cycle. In revision 1 a read or a write restarts the count from
    the cycle's events; in revision 0 only a write clears, to 0, and the
    cycle's events are lost.
    """

    def __init__(self, revision):
        assert revision in (0, 1)
        self.revision = revision
        self.value = 0

    def cycle(self, events=0, read=False, write=False):
        assert not (read and write)
        before = self.value
        if write or (read and self.revision == 1):
            self.value = events if self.revision == 1 else 0
        else:
            self.value = (self.value + events) % (1 << COUNTER_BITS)
        return before if read else None

