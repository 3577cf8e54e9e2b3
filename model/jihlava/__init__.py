from . import axi, codec, codeword, crc, descriptor, page, phy, randomizer
from .axi import Burst, HostMemory, check_bursts, split_run
from .codec import ParityCodec
from .crc import crc32
from .descriptor import CompletionRecord, Descriptor
from .page import program_page, read_image, read_page
