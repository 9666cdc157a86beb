"""Block fill of one context by the grant rules"""

from dataclasses import dataclass, field

from coding import block_shape


@dataclass
class Block:
    words: list
    sf: int
    rate: int
    header: bool


@dataclass
class ContextFill:
    column: int = 0
    header: bool = False
    awaiting_header: bool = True
    words: list = field(default_factory=list)
    discarded: int = 0

    def take(self, word, sf, rate, header):
        if self.awaiting_header and not header:
            self.discarded += 1
            return None

        if header and not (self.header and self.column > 0):
            self.restart(header=True)
            self.awaiting_header = False
        elif not header and self.header and self.column > 0:
            self.restart(header=False)
            self.awaiting_header = True
            self.discarded += 1
            return None

        if self.column == 0:
            self.header = header
        self.words.append(word)
        self.column += 1

        _, cols = block_shape(sf, rate, header)
        if self.column < cols:
            return None
        block = Block(self.words, sf, rate, header)
        self.restart(header)
        return block

    def restart(self, header):
        self.column = 0
        self.header = header
        self.words = []
