# WORD FORMATS
POINT_BITS = 32                  # each component of a spectrum point or key word
FACTOR_BITS = 24                 # each component of a twiddle or twist factor
FACTOR_FRAC = 22                 # factors are Q2.22, so 1.0 is 1 << 22
ACC_BITS = 48                    # each component of the MAC accumulator
DIGIT_BITS = 12
RESULT_BITS = 64

# FORWARD TRANSFORM
# A digit d enters pass 1 as d << DIGIT_SHIFT.
DIGIT_SHIFT = 18

# Entry k is the right shift of pass k + 1. Every pass doubles the worst-case
# magnitude and halves it again, so the spectrum leaves at 2^(18 - 8) = 2^10.
FORWARD_SHIFT = [1, 1, 1, 1, 1, 1, 1, 1]

# ROTATOR
# (1 +- i)/sqrt2 is applied as (x_re -+ x_im) * ROTATOR_CONSTANT >> ROTATOR_SHIFT.
ROTATOR_CONSTANT = 11863283      # 0xB504F3, round(2^24 / sqrt2)
ROTATOR_SHIFT = 24

# KEY WORDS
# A key word holds its half-spectrum value times 2^-KEY_SHIFT.
KEY_SHIFT = 10

# MAC
# Each 64-bit real product is rounded by PRODUCT_SHIFT into the accumulator,
# and the sum of both lanes by WRITEBACK_SHIFT into a 32-bit result word.
PRODUCT_SHIFT = 16
WRITEBACK_SHIFT = 16

# INVERSE TRANSFORM
# Entry k is the right shift of pass k + 1. The inverse's intermediates are
# bounded by its output, so only the radix-4 pass scales.
INVERSE_SHIFT = [1, 0, 0, 0, 0, 0, 0, 0]

# RECOMBINER
# The inverse output holds each result half times 2^-RECOMBINE_SHIFT with no
# fraction bits left, so the integer is the word shifted left by this amount.
RECOMBINE_SHIFT = 24

# SCALES IN POWERS OF TWO
SPECTRUM_SCALE = DIGIT_SHIFT - sum(FORWARD_SHIFT)                           # 10
RESULT_SPECTRUM_SCALE = SPECTRUM_SCALE - KEY_SHIFT - PRODUCT_SHIFT - WRITEBACK_SHIFT   # -32
OUTPUT_SCALE = RESULT_SPECTRUM_SCALE + 9 - sum(INVERSE_SHIFT)                # -24

assert OUTPUT_SCALE == -RECOMBINE_SHIFT
