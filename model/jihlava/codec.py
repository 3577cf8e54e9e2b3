from .codeword import CODEWORD_BEATS, HOST_BEATS, PARITY_BEATS


class ParityCodec:
    """Stand-in for the LDPC codec.

    The interface leaves parity to the codec, so any deterministic parity will
    do for the model. Parity beat j is the XOR of the host beats i with
    i mod 31 equal to j. Decode corrects nothing: a parity mismatch makes the
    codeword uncorrectable and the host beats are passed on as received.
    """

    def parity(self, host_beats):
        words = [0] * PARITY_BEATS
        for index, beat in enumerate(host_beats):
            words[index % PARITY_BEATS] ^= beat
        return words

    def encode(self, host_beats):
        if len(host_beats) != HOST_BEATS:
            raise ValueError(f"encode takes {HOST_BEATS} beats")
        return list(host_beats) + self.parity(host_beats)

    def decode(self, codeword_beats):
        if len(codeword_beats) != CODEWORD_BEATS:
            raise ValueError(f"decode takes {CODEWORD_BEATS} beats")
        host_beats = list(codeword_beats[:HOST_BEATS])
        uncorrectable = self.parity(host_beats) != list(codeword_beats[HOST_BEATS:])
        return host_beats, uncorrectable
