Hand-off views
==============

``make views`` writes the views of both levels into ``build/views`` from the databases of their ECO stages; none of them is committed.
Each Liberty view is written in an OpenROAD session of its own corner (``flow/lib/abstract.tcl``), because a session with several corners loaded writes the slow corner's clock-to-output into the fast view, and from an SDC without ``set_driving_cell``, because ``write_timing_model`` would count the clock port's driver into every arc.
The check at the end of each level fails on any view that is missing or empty, and ``views-negative`` shows it failing on a partition folder that does not exist.

Partition ``doa_angle``, run angle-i (``make views-angle``, 4 threads)
----------------------------------------------------------------------

=========================== ============ ==============================================================
view                        size (bytes) content
=========================== ============ ==============================================================
doa_angle.gds               56,224,512   the ECO stage's GDS (fakeram cells empty: no layout in the kit)
doa_angle.lef               98,313       abstract of the routed block
doa_angle_slow.lib          228,588      timing model at SS, 80 output pins without pin capacitance
doa_angle_typical.lib       228,232      timing model at TT
doa_angle_fast.lib          227,861      timing model at FF
doa_angle.views.sdc         119,169      the SDC that the models were written from, driving cells left out
doa_angle.v                 4,493,956    final netlist without physical cells
doa_angle_physical.v        11,098,306   final netlist with fill, taps and supply pins
doa_angle.spef              54,511,374   parasitics of the final layout (one set of RC rules serves SS and FF)
doa_angle_func.sdc          153,081      sign-off SDC of func, with the port budgets resolved
doa_angle_scan.sdc          153,756      sign-off SDC of scan
doa_angle_mbist.sdc         153,081      sign-off SDC of mbist
=========================== ============ ==============================================================

The timing models rest on the fakeram macros' typical-only views for paths through the banks, so their figures there are estimates.
