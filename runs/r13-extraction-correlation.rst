Run r13: the ECO's extraction against sign-off's
================================================

The ECO stage of run r10 repaired setup to a 0.15 ns margin on its own
extraction, and sign-off still read -0.184 ns at ss. Sign-off extracts the
slow corner with the kit's maximum RC rules and the fast corner with its
minimum RC rules, each into its own SPEF, while the ECO used the flow's
pattern rules for both. This run extracts the final database of run r10 both
ways, each corner in a session of its own, and times ``func`` on each set in
OpenROAD with the project's constraints, beside sign-off's own figures for
the same database.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup at ss, worst
     - Setup at ss, TNS
     - Hold, worst (ff)
   * - Flow's pattern rules, both corners (the ECO of run r10)
     - +0.112 ns
     - 0
     - +0.048 ns
   * - Kit's maximum RC at ss, minimum RC at ff (the ECO from now on)
     - -0.182 ns
     - -1.537 ns
     - +0.041 ns
   * - Sign-off's ``slack`` check, run r10
     - -0.184 ns
     - -1.569 ns
     - +0.040 ns

With sign-off's rules the flow's worst setup slack lies within 2 ps of
sign-off's and its hold within 1 ps; with the pattern rules it read 0.296 ns
too kind at ss, which is why the ECO's margin of 0.15 ns fell short. The ECO
stage now extracts as sign-off does and keeps a margin of 0.05 ns for setup
and hold (commit f323432). The figures were taken with ``report_worst_slack``
and ``report_tns`` on the database and constraints alone; the other modes and
corners were not compared.
