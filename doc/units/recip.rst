Reciprocal (trk_recip)
======================

``trk_recip`` turns a normalized 16-bit mantissa *x* (bit 15 set, so *x* lies
in 32,768 to 65,535) into about ``2^31 / x``. The result lies in 32,768 to
65,536 and is 17 bits wide, because *x* = 32,768 gives exactly 65,536. The
caller keeps track of exponents. We serve two users: the translation filter
on port A and the scale filter on port B.

Arithmetic
----------

A 256-entry seed table is indexed by ``x[14:7]``. Entry *i* is the reciprocal
of the midpoint of its interval, rounded to 10 bits:

``y0(i) = floor((2^26 + d / 2) / d)`` with ``d = 2^16 + 256 i + 128``

The entries run from 1,022 (*i* = 0) down to 513 (*i* = 255). One Newton step
then refines the seed:

1. ``t = x * y0 - 2^25``. Over all inputs ``|t|`` stays below 79,617, so *t*
   fits 18 signed bits. The hardware keeps only the low 18 bits of the
   product, which is exact for that reason.
2. ``out = (y0 * 2^25 - y0 * t + 2^18) >> 19``, that is ``y0 (2 - x y0)``
   scaled to 2^16 and rounded half up.

Every intermediate is exact, and the only rounding is the last shift. The
Newton step never overshoots ``2^31 / x`` before that rounding.

For example, *x* = 49,152 (1.5) has index 128, so ``y0 = floor((2^26 + 49,216)
/ 98,432) = 682``. Then ``t = 49,152 * 682 - 2^25 = -32,768`` and
``out = (682 * 2^25 + 682 * 32,768 + 2^18) >> 19 = 43,691``. The exact value
is 43,690.67.

Accuracy
--------

The unit test runs all 32,768 mantissas through the RTL and compares them
with the model bit for bit. Against the exact quotient the result is off by
at most 0.826 LSB (at *x* = 0x8284). It is never more than 0.5 LSB high and
never more than 0.826 LSB low, which is a relative error below 2.6e-5.

Ports and timing
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``a_valid``, ``a_mant``
     - in
     - 1, 16
     - Port A request (translation). Always accepted.
   * - ``a_out_valid``, ``a_out``
     - out
     - 1, 17
     - Port A result
   * - ``b_valid``, ``b_mant``
     - in
     - 1, 16
     - Port B request (scale)
   * - ``b_ready``
     - out
     - 1
     - ``!a_valid``. A port B request is taken when ``b_valid`` and
       ``b_ready`` are both 1.
   * - ``b_out_valid``, ``b_out``
     - out
     - 1, 17
     - Port B result

The unit takes one request per cycle. A result appears exactly six cycles
after its request (``LATENCY`` = 6 in the model): a request in cycle *n*
gives ``a_out_valid`` or ``b_out_valid`` high in cycle *n* + 6. Both
``a_out`` and ``b_out`` come from the same output register, so only the
matching ``*_out_valid`` tells whose result it is. ``b_ready`` is the only
output that is not registered, because it follows ``a_valid`` in the same
cycle. Only the valid flags are reset.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Port select and seed lookup
   * - 2
     - ``x * y0`` as three partial products (4, 3 and 3 bits of the seed)
   * - 3
     - Sum of the partial products, low 18 bits give *t*
   * - 4
     - ``y0 * t`` as three partial products
   * - 5
     - Sum of the partial products
   * - 6
     - Final subtraction and rounding into the output register

A mantissa without bit 15 set is outside the contract. The model rejects it,
and the hardware result is then meaningless.
