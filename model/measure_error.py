import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import epu_model as em
from test_model import random_case

parser = argparse.ArgumentParser(description="Result error of random external products against exact arithmetic.")
parser.add_argument("--products", type=int, default=40)
parser.add_argument("--seed", type=int, default=1000)
arguments = parser.parse_args()

errors = []
worst_per_product = []
overflows = 0
for seed in range(arguments.seed, arguments.seed + arguments.products):
    ciphertext, keys = random_case(seed)
    datapath = em.Datapath()
    output = datapath.external_product(ciphertext, em.key_words(keys))
    reference = em.exact_product(em.digit_polynomials(ciphertext), keys)
    product_errors = [em.signed_distance(got, want)
                      for poly in range(em.POLYS)
                      for got, want in zip(output[poly], reference[poly])]
    errors += product_errors
    worst_per_product.append(max(abs(e) for e in product_errors))
    overflows += len(datapath.overflows)

rms = math.sqrt(sum(e * e for e in errors) / len(errors))
print("products        %d" % arguments.products)
print("coefficients    %d" % len(errors))
print("overflows       %d" % overflows)
print("rms error       2^%.2f" % math.log2(rms))
print("largest error   2^%.2f" % math.log2(max(worst_per_product)))
print("smallest of the per-product maxima  2^%.2f" % math.log2(min(worst_per_product)))
