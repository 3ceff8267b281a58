"""Expected reciprocal of every normalized mantissa, and the model's worst error."""

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from trk_model.recip import LATENCY, reciprocal  # noqa: E402

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

worst = Fraction(0)
worst_mant = 0
with open(os.path.join(out_dir, "expected.hex"), "w") as table:
    for mant in range(1 << 15, 1 << 16):
        value = reciprocal(mant)
        table.write("%05x\n" % value)
        error = abs(value - Fraction(1 << 31, mant))
        if error > worst:
            worst = error
            worst_mant = mant

with open(os.path.join(out_dir, "recip_params.vh"), "w") as params:
    params.write("localparam integer LATENCY = %d;\n" % LATENCY)

print("model worst error %.4f LSB at mant 0x%04x" % (float(worst), worst_mant))
