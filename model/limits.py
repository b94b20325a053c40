# -----------------------------------------------------------------------------
# limits.py  Decoder rates and sustained burst spacing
# -----------------------------------------------------------------------------

CORE_HZ             = 1.0e9
RX_HZ               = 622.08e6
LINE_BITS_PER_CYCLE = 16
PORTS               = 4
SOLVER_CYCLES       = 32
CODEWORD_BITS       = 248 * 8


def line_rate():
    return RX_HZ * LINE_BITS_PER_CYCLE


def solver_codewords_per_second():
    return CORE_HZ / SOLVER_CYCLES


def decoder_bits_per_second():
    return CODEWORD_BITS * solver_codewords_per_second()


def min_burst_spacing_bits():
    """Start-to-start spacing per port for one-codeword bursts on every port."""
    return PORTS / solver_codewords_per_second() * line_rate()


def solver_load(burst_bits):
    return PORTS / solver_codewords_per_second() / (burst_bits / line_rate())


if __name__ == "__main__":
    print(f"line rate per port          {line_rate() / 1e9:8.3f} Gb/s")
    print(f"line rate, four ports       {PORTS * line_rate() / 1e9:8.3f} Gb/s")
    print(f"solver codewords            {solver_codewords_per_second() / 1e6:8.3f} M/s")
    print(f"decoder, full codewords     {decoder_bits_per_second() / 1e9:8.3f} Gb/s")
    print(f"burst spacing for no drop   {min_burst_spacing_bits():8.2f} line bits")
    print(f"load of 672-bit bursts      {solver_load(672):8.3f}")
