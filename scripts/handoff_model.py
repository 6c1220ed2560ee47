import argparse
import os
import shutil
import subprocess
import sys

FILES = ("arith.py", "epu_model.py")

NOTE = """\
Ilex-EPU fixed-point model
==========================

``epu_model.py`` is the bit-exact model of one ``ilex_epu`` at two lanes, with
the number formats and rounding points of ``arith.py``. It needs Python 3 and
NumPy, and nothing else from the block's repository. Both files must sit in
one folder.

A product from coefficients::

    import epu_model as em

    words = em.key_words(keys)                 # keys[term][poly]: 1,024 64-bit coefficients
    datapath = em.Datapath(lanes=2)
    result = datapath.external_product(ciphertext, words)   # ciphertext[poly]: 1,024 coefficients

The same product as the block's streams, one 128-bit integer a beat::

    key_beats = em.key_beats(words)            # key_data, in the order of the key stream
    ct_beats = em.ciphertext_beats(ciphertext) # ct_tdata
    res_beats = em.stream_product(ct_beats, key_beats)      # res_tdata

``key_words`` is the key precomputation that the key cache's loader must
follow, and ``exact_product`` gives the exact negacyclic product, against which
the result differs by the rounding error of the fixed-point spectra. make
handoff ran this folder on one random product before writing it out.
"""

CHECK = """
import random, sys
import epu_model as em
rng = random.Random(1)
ciphertext = [[rng.getrandbits(64) for _ in range(em.DEGREE)] for _ in range(em.POLYS)]
keys = [[[rng.getrandbits(64) for _ in range(em.DEGREE)] for _ in range(em.POLYS)] for _ in range(em.TERMS)]
words = em.key_words(keys)
result = em.Datapath(lanes=2).external_product(ciphertext, words)
beats = em.stream_product(em.ciphertext_beats(ciphertext), em.key_beats(words))
exact = em.exact_product(em.digit_polynomials(ciphertext), keys)
error = max(abs(em.signed_distance(value, reference)) for poly in range(em.POLYS)
            for value, reference in zip(result[poly], exact[poly]))
print(f"model product error 2^{error.bit_length()}, streams {'agree' if beats == em.ciphertext_beats(result) else 'DIFFER'}")
sys.exit(0 if beats == em.ciphertext_beats(result) and error < 3 << 60 else 1)
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    staging = arguments.target + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for name in FILES:
        shutil.copy(os.path.join(arguments.source, name), staging)
    with open(os.path.join(staging, "README.rst"), "w") as note:
        note.write(NOTE)

    # The copy must run on its own, away from the repository.
    run = subprocess.run([sys.executable, "-c", CHECK], cwd=staging, env={"PATH": os.environ.get("PATH", "")},
                         capture_output=True, text=True)
    print(run.stdout.strip() or run.stderr.strip()[-400:])
    if run.returncode:
        print("HANDOFF MODEL FAIL the copied model did not run")
        sys.exit(1)
    shutil.rmtree(os.path.join(staging, "__pycache__"), ignore_errors=True)
    shutil.rmtree(arguments.target, ignore_errors=True)
    os.rename(staging, arguments.target)


if __name__ == "__main__":
    main()
