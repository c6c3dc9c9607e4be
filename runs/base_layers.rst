Base layers against release 1.2
===============================

Release 1.3 changes the design after release 1.2's masks were made, from
spare cells and in the metal and via layers alone. Every layer below them
must therefore stay release 1.2's, shape by shape. A hash of the GDS file
cannot show that, because the GDS writer stamps the date into every file.
``scripts/base_layers.py`` digests the base layers instead, and
``make check_base_layers`` compares the GDS files that you name with the
digest of release 1.2's base GDS:

.. code-block:: sh

   make check_base_layers BASE_LAYERS_GDS="build/layout/nzega_meu.gds build/eco/nzega_meu.gds"

The target fails when any file differs or when ``BASE_LAYERS_GDS`` is empty.
``BASE_LAYERS_REFERENCE`` selects another digest file.

Method
------

The metal and via layers are read from the kit's ``sg13g2.map`` and left out
on every datatype:

.. list-table::
   :header-rows: 1

   * - layer
     - GDS number
   * - Metal1, Via1, Metal2, Via2, Metal3
     - 8, 19, 10, 29, 30
   * - Via3, Metal4, Via4, Metal5
     - 49, 50, 66, 67
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 125, 126, 133, 134

Every other layer in the GDS is a base layer. Release 1.2's GDS contains
ten: Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, Recog.diode and
prBoundary. Each cell is digested bottom-up, one layer at a time. A cell's
digest is the SHA-256 of the sorted text of its own shapes together with
the digest and transformation of every child instance that has base-layer
content (each member of an array counts as one instance). Cell names, the
order of shapes and instances, and cells that contain only metal and vias,
such as the router's via cells, therefore do not enter it. A moved, added,
removed or swapped cell with base-layer content changes the digest of each
layer that the cell contains. The file holds one line per layer with its
digest and flat shape count, and a last line with the SHA-256 of the
database unit and all layer lines. ``compare`` checks that last line
against the reference's own layer lines before it uses them.

Release 1.2
-----------

The reference ``signoff/release_1.2_base_layers.txt`` was generated from
the base GDS of the release run ``release_1.2`` (flow of commit 7b12710,
routed DEF with SHA-256 ``f88ea4f0...``). A second ``digest`` of the same
GDS gave the same file byte for byte. Both GDS files of that run were then
compared by ``make check_base_layers``:

.. list-table::
   :header-rows: 1

   * - GDS
     - file SHA-256
     - instances on the top
     - result
     - run time, memory
   * - base
     - ``7ed5f634...``
     - 1,543,234
     - PASS, 10 base layers
     - 8 s, 0.86 GB
   * - moment bus ECO
     - ``24619c9a...``
     - 1,545,826
     - PASS, 10 base layers
     - 9 s, 0.86 GB

The ECO revision adds 2,592 via instances on the top and changes no base
layer. Reading the GDS takes about 4 s of each run.

Fail test
---------

Copies of the base GDS were edited by a short KLayout script in a scratch
folder and compared with the reference. Each edit touched one object:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - one ``sg13g2_inv_1`` moved by 5 nm
     - FAIL on Activ, GatPoly, Cont, pSD, NWell and prBoundary, counts equal
   * - one Activ box added on the top
     - FAIL on Activ only, 11,449,236 shapes against 11,449,235
   * - one GatPoly box added on the top
     - FAIL on GatPoly only
   * - one ``sg13g2_fill_1`` removed
     - FAIL on six layers, each count lower
   * - one ``sg13g2_inv_1`` swapped for ``sg13g2_buf_1``
     - FAIL on six layers
   * - one Metal2 box added on the top
     - PASS
   * - one via cell added, and a 3 by 2 array of it
     - PASS
   * - every cell renamed
     - PASS
   * - an empty top cell
     - FAIL, all ten layers only in the reference
   * - a text file, and a missing file
     - FAIL (unknown stream format, no such file)
   * - a reference with one digest altered
     - FAIL, whole digest does not match its layer lines

With the ECO GDS, the moved-cell copy and the Metal2 copy in one list,
``make check_base_layers`` printed the following and stopped with an error::

    FAIL 1/0 Activ.drawing: digest 654a8f4701d4b512 against bebcecb2ffaf9fae, 11449235 shapes against 11449235
    ...
    FAIL check_base_layers: 1 of 3 GDS files differ from signoff/release_1.2_base_layers.txt

Limits
------

The digest follows the hierarchy. A GDS that contains the same base shapes
in another hierarchy (a flattened cell, or a new issue of the kit's cell
layouts with other subcells) fails, although its masks would be equal. A
box and the same rectangle written as a polygon also differ. Both give a
false failure, never a false pass. Note that sign-off's ``frozen`` check
compares the ECO revision with the base revision of its own build, while
this check holds a GDS to release 1.2's masks. No GDS of release 1.3 has
been compared yet.
