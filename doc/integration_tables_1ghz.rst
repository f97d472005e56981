.. Placeholder until make integration-tables GRADE=1ghz writes this file from that grade's hand-off views.

The 1 GHz grade's tables have not been generated yet, because its hand-off views have not been
built. Until they are, ``make integration-tables-check GRADE=1ghz`` fails.
