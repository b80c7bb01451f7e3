/pin("scan_en") {/,/^    }$/{
  /^      timing() {/,/^      }$/d
}
