ECO revision views
==================

The abstract, the timing models at SS, TT and FF, the pin order files, the base-layer digest and the spare-cell
list of the halt-on-error revision (release 1.4), written from the ECO's final database by ``make eco-views`` and
copied here by ``make eco-update-views``. Their first lines name the flow's views target, whose scripts they share.
``views/`` keeps release 1.3's, so that each configuration compares with its own revision. The ECO configuration
checks these files against the rebuilt ones in its ``[[rebuilt]]`` entries.
