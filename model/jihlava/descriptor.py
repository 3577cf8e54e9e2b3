from dataclasses import dataclass

DESCRIPTOR_BYTES = 32
RECORD_OFFSET = 0x10
RECORD_BYTES = 16

# OPCODE
OP_READ = 1
OP_PROGRAM = 2
OP_ERASE = 3

# completion CODE
CODE_OK = 0
CODE_NAND_FAIL = 1
CODE_CRC = 2
CODE_UNCORRECTABLE = 3
CODE_WRITE_ERROR = 4
CODE_READ_ERROR = 5
CODE_ABORTED = 6
CODE_INVALID = 7

MASK64 = (1 << 64) - 1


def _word(image, offset, size=4):
    return int.from_bytes(image[offset:offset + size], "little")


@dataclass
class Descriptor:
    next: int = 0
    host: int = 0
    opcode: int = OP_READ
    ce: int = 0
    irq: bool = False
    row: int = 0

    def encode(self):
        control = (self.opcode & 0xF) | ((self.ce & 0x3) << 4) | (int(self.irq) << 8)
        image = bytearray(DESCRIPTOR_BYTES)
        image[0x00:0x08] = (self.next & MASK64).to_bytes(8, "little")
        image[0x08:0x10] = (self.host & MASK64).to_bytes(8, "little")
        image[0x10:0x14] = control.to_bytes(4, "little")
        image[0x14:0x18] = (self.row & 0xFFFFFF).to_bytes(4, "little")
        return bytes(image)

    @classmethod
    def decode(cls, image):
        control = _word(image, 0x10)
        return cls(next=_word(image, 0x00, 8) & ~0x1F & MASK64,
                   host=_word(image, 0x08, 8),
                   opcode=control & 0xF,
                   ce=(control >> 4) & 0x3,
                   irq=bool((control >> 8) & 1),
                   row=_word(image, 0x14) & 0xFFFFFF)

    @property
    def valid(self):
        return self.opcode in (OP_READ, OP_PROGRAM, OP_ERASE)

    @property
    def moves_data(self):
        return self.opcode in (OP_READ, OP_PROGRAM)


@dataclass
class CompletionRecord:
    code: int = CODE_OK
    seq: int = 0
    crc_mask: int = 0
    uncorrectable_mask: int = 0
    row: int = 0

    def encode(self):
        status = (1 << 15) | ((self.code & 0xF) << 4) | ((self.seq & 0xFFFF) << 16)
        masks = (self.crc_mask & 0xFF) | ((self.uncorrectable_mask & 0xFF) << 8)
        image = bytearray(RECORD_BYTES)
        image[0x0:0x4] = status.to_bytes(4, "little")
        image[0x4:0x8] = masks.to_bytes(4, "little")
        image[0x8:0xC] = (self.row & 0xFFFFFF).to_bytes(4, "little")
        return bytes(image)

    @classmethod
    def decode(cls, image):
        # DONE sits at bit 15, which a descriptor keeps zero, and the record
        # clears OPCODE, so a polled word is never mistaken for a record.
        status = _word(image, 0x0)
        masks = _word(image, 0x4)
        if not status & (1 << 15):
            raise ValueError("DONE is not set")
        return cls(code=(status >> 4) & 0xF,
                   seq=status >> 16,
                   crc_mask=masks & 0xFF,
                   uncorrectable_mask=(masks >> 8) & 0xFF,
                   row=_word(image, 0x8) & 0xFFFFFF)


def read_code(crc_mask, uncorrectable_mask):
    if uncorrectable_mask:
        return CODE_UNCORRECTABLE
    if crc_mask:
        return CODE_CRC
    return CODE_OK


def apply_record(descriptor_image, record):
    image = bytearray(descriptor_image)
    image[RECORD_OFFSET:RECORD_OFFSET + RECORD_BYTES] = record.encode()
    return bytes(image)
