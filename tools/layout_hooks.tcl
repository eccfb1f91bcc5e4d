proc layout_hook {point args} {
  switch $point {
    corners {
      # The kit's FF library groups the XOR cells' arcs otherwise than the SS library.
      # With both corners loaded, the FF groups that SS lacks are passed by (STA-1122).
      # Sign-off reads one corner a session and times them all.
      check_run -allow {STA-1122}
      # The checks at the end of a run name no scene and take the first (STA-1556). The
      # stages report both corners themselves.
      check_run -allow {STA-1556}
      # The density rules of the technology LEF (M5, Pad) have no step here, since the
      # flow lays no metal fill (DRT-9890).
      check_run -allow {DRT-9890}
    }
    constraints {
      # Sign-off times no crosstalk, so the repairs' cures for it only add buffers.
      set_signoff_parts -noise_cures 0
    }
    cts_options {
      # The tree builder spends skew on data paths unless a limit bounds it.
      return [list -max_skew $::clock_max_skew]
    }
  }
  return {}
}
