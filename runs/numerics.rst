Output accuracy and the arithmetic of the solve
===============================================

The model's first version followed the first specification: R with 12 fraction bits, one forward
substitution exponent for the whole group and a product shift from a worst-case bound. Its output was
compared with a float64 precoder of the same stack contents (``python3 model/accuracy.py``, error of the
worst weight of each group in LSBs of 2^-11):

==================== ============== ============== =============== ===============
Case                 Median before  Worst before   Median after    Worst after
==================== ============== ============== =============== ===============
workload             21.1           391.5          6.9             77.6
snr_extremes         429.7          2,388.6        78.5            780.2
ill_conditioned      53.5           121.7          24.9            51.7
random, cond <= 20   0.78           7.5            0.70            7.6
==================== ============== ============== =============== ===============

A copy of the model with switches showed where the error came from. Rounding an exact factor of the
workload's channels to 12 fraction bits alone gave up to 151 LSB. The product's bound-based shift lost
about four bits of w for a typical channel. R with 14 fraction bits saturated on the committed
snr_extremes case at its own diagonal load, and 13 bits never saturated on any committed case. A forward
exponent limited to two above the column's own diagonal cut the snr_extremes error by a factor of three.

The specification changed to R and x with 13 fraction bits, the per-column forward exponent and the
product shift from the column's exact sums (commits 06db56a and 1358b14), the model followed (fe8107c),
and the cases were regenerated. Moving S by half an LSB in a float64 solve gives 3.4 / 82 LSB on the
workload, so the workload now sits at the limit that the stack format sets. The snr_extremes case, with
streams 10 dB and 53 dB apart and a median condition number of about 1,600, is still about 18 times above
that limit. It is left open.
